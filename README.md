# Amravati-BCP

Amravati-BCP is the reconfigurable baseband coprocessor of a Wi-Fi and LTE
modem: lanes that run radix-2 FFT butterflies, complex multiply-accumulates,
Viterbi branch metrics and add-compare-select with traceback, a
bit-manipulation unit (scrambler, convolutional encoder with puncturing, block
interleaver), address generators and bank crossbars, a configuration manager
that runs chains of 256-bit kernel descriptors, and an AHB-Lite target, around
ten SRAM macros. It is one flat block, `bcp`, in ASAP7 with `core_clk` at
1.0 GHz at SS and `hclk` at 400 MHz, built with LANES = 2. The block is flat,
so sign-off has one level. The block is **not signed off**. The RTL was
frozen at commit `118590b`, and the ping-pong path-metric file that the
requirements give replaced the shift chains after the freeze (`0c416b0`),
inside the frozen outline. The closing run (r10) took it from an empty build
folder to a routed, filled and streamed layout, ran the whole sign-off with the
locked limits beside it and our own checks, and lists every miss in
`signoff/pending`.

![Routed design](doc/images/routed.png)

The routed design of run r10: sample banks and twiddle tables along the north
edge with the register channels between them, the configuration memory in the
south-west corner, the survivor memory on the south edge under the lanes, and
the AHB, clock, reset and scan pins on the south edge. The picture is written
by `flow/final.tcl` (`build/flow/reports/routed.png`).

![Placement by unit](doc/images/units.png)

The cells of each unit in the final database of run r10, with the ten SRAM
macros outlined and named. Lane 0 takes the west half and lane 1 the east
half, the path-metric registers form the band across the middle, the read
crossbar sits between the sample banks of both sets, and the bit-manipulation
unit, the configuration manager and the AHB target fill the south half. The
picture is drawn by `flow/unit_picture.py` (`make -f flow/Makefile
units-final`, `build/flow/reports/units_final.png`; `units` draws the
detailed placement).

## Targets and results

Figures come from run r10 (`runs/r10_closing_run.rst`): `make signoff` from an
empty build folder beside the locked limits, the layout built by the flow of
commit `72f690d` on the RTL of `0c416b0`; `flow/`, `rtl/` and `constraints/`
are unchanged from there to the commit of this README. The sign-off command
ended SIGNOFF FAIL (26 checks pass; rtl, slack and electrical open; clocks
failed on a stale pending row and a new clock-slew miss; with both rows
corrected, `signoff run --only clocks,electrical,slack` on the same layout reads
all three OPEN). `runs/signoff.csv` is from that run, and `runs/index.rst` holds the
table of runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | WNS -18.9 ps, TNS -69 ps, 7 of 22,555 endpoints (r05: -179.6 ps) | r10 sign-off |
| hclk | 2.5 ns, 75 ps uncertainty | met | r10 sign-off |
| Hold at FF and SS | 0 ps, 8 ps uncertainty | SS met; FF -2.0 ps on 6 SRAM write-data pins | r10 sign-off |
| Flow report against sign-off | within about 10 ps | setup -18.9 ps and FF hold -2.0 ps in both; the flow's SS hold figure is wrong (DR-20) | r07, r10 |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc, constrained pass; every port register within 50 ps of its mean | r10 sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | 62 pins over 320 ps at SS (worst 354 ps), one pin 0.01 fF over at FF; `scan_in[1]` without a buffer | r10 sign-off |
| Clock-pin slew at TT | at most 60 ps | 63.5 ps on 9 u_bank0 write-data registers | r10 sign-off |
| Outline | 1.3:1, 56% utilization at the freeze, fixed since | die 217.728 x 168.480 um (36,682.8 um2, goal 36,683 passes), core 213.408 x 164.160 um; 57.8% of it planned, 63.0% final | r10 |
| Clock insertion and skew (our script) | 350 ps, 50 ps at SS | core_clk 359.4 ps, skew 85.4 ps (r05: 342.3, 101.7); hclk 76.0 ps, 7.4 ps | r10 |
| Bit-slice slots | within 1 um after detailed placement and every ECO | 3,458 registers in 10 groups, worst 0.661 um after every stage | r10 |
| SLVT share | at most 35% of cells | 9.05% (8,270 of 91,370) | r10 |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | r10 sign-off |
| Global-route overflow | 0 | 0 (27.1% of resources) | r10 |
| Router DRC | 0 | 0, 0 antenna violations | r10 |
| Sign-off routing, DRC, LVS | LEF rules, kit deck, connectivity | pass | r10 sign-off |
| Static IR drop | 3% a rail | 2.92% on the workload | r10 sign-off |
| Power at TT | workload | 90.1 mW | r10 sign-off |
| Hold buffers (DR-11) | about 2,500 | 5,565: 1,702 SRAM inputs, 509 scan hops, 22 ports, 3,332 functional (r05: 8,750) | r10 |
| Scan | 16 + 1 chains, every chain flushed | 17 of 17 intact, 10,640 flops | r10 |
| Floorplan and scan targets (our script) | frozen core, pin sides, keep-outs, macro orientation, chains on one clock, layers | 0 misses | r10 |
| Four-state reset simulation | no control output unknown | 23 of 23 known, RTL and final netlist | r10 |
| Functional proof (our script) | final netlist equal to the scan stage | 10,656 registers and every output | r10 |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,863.5 (5,727 at LANES = 2) | r10 sign-off goals |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | r10 sign-off goals |
| Cells | planned 78,368 at LANES = 2 (measured at freeze; the requirements estimate 53,000), at most 106,000 synthesized | 83,238 at synthesis with the path-metric file, 91,370 final | r10 |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass; the bench also at LANES = 4 (`tb/run_bench.sh --lanes 4`, RTL `0c416b0`) | r10 sign-off |
| Two blocks on the views | port budgets at SS, TT and FF | 440 pins each, pass | r10 |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, with the outline fixed at the
  RTL freeze), the interface (`doc/interface.rst`), the bit-slice placement
  note (`doc/bitslice.rst`), the integration notes for the chip team
  (`doc/integration.rst`) and the review table (`doc/design_review.rst`,
  closure findings DR-18 to DR-25), with each finding's test or run named.
- The bit-exact reference model (`model/`), its FFT check and the bench cases
  it generates (`tests/cases/`).
- The full-size RTL (`rtl/`), frozen at `118590b`, with the ping-pong
  path-metric file of the requirements since (`0c416b0`): 2 x 64 x 12-bit
  banks, a one-hot read select, the shuffle write and a one-cycle
  add-compare-select loop (DR-17).
- The self-checking testbench (`tb/`, ten runs at LANES = 2 and 4); coverage
  is part of CI.
- The flow's timing agrees with sign-off: the final report read the routed
  design without wires until the SPEF was read back (DR-18, run r07).
- The flow from synthesis to the GDS (`flow/`) inside the frozen outline, with
  port buffers, clock balancing after the tree and chains reordered by leaf,
  hold repair on reference-pin budgets, an ECO by threshold swaps on the
  routed design, the slot check after every stage that moves cells, and the
  hand-off views (`make handoff`, committed under `views/` with `rebuilt`
  entries).
- `make signoff` with our own checks, each shown to fail on a planted bad
  input (`[[fault]]` entries, `make faults` in CI).
- The run r10 from an empty build folder: sign-off's routing, DRC, LVS, IR
  drop, power, crossings, equiv, gatesim, structure, sdc, constrained,
  exceptions, bench, coverage, mutants, goals, lock, rebuilt and faults pass.

Open (each stands in `signoff/pending` with what was tried):

- Setup at SS misses by 18.9 ps on 7 endpoints, and hold at FF by 2.0 ps on 6
  SRAM write-data pins. Setup repair is bounded, because on this netlist each
  move re-times most of the design (DR-25, cause not found), and the ECO can
  only swap thresholds, since rerouting the routed database failed.
- Slew on 62 pins at SS, one capacitance by 0.01 fF, and `scan_in[1]`
  without a port buffer (a fault of the chain reorder).
- Clock-pin slew at TT 63.5 ps on 9 registers, from the SRAM leaf moves.
- Our clock script: skew 85.4 ps and insertion 359.4 ps at SS on the routed
  design, against 50 and 350 ps.
- Utilization: 57.8% of the frozen core against 56%, from the path-metric
  file after the freeze.
- The rtl check loses register pairs once scan inputs are rewired (a `tool:`
  row, reproduced with one link by `tests/rtl_row/run.sh`); the check on the
  scan stage and our functional proof stand in.
- The bank-read to M1 path was not changed in the RTL; the register after the
  crossbar that would relieve it was not tried.
- Release 1.0 is not made. Three mutants survive that change only idle macro
  reads.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3
with NumPy and pytest, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (what `.ci/run` calls). It runs the model's
tests and FFT check, checks that the committed cases equal the generator's,
runs `signoff run signoff/bcp.toml --only lock,design,bench,coverage,mutants`
(coverage is part of CI from the RTL freeze on; the goals, which need the final
database for the die area, are judged by `make signoff`), takes the flow through
global placement with the slot and floorplan checks, runs
`signoff run --early` on the placed database, times two blocks on the
committed views (`make two-instances`) and runs the faults that show each own
check failing on a planted bad input (`make faults`). It prints
`ci: N passed, N failed`.

`make signoff` rebuilds every stage from synthesis to the GDS, runs
`signoff run signoff/bcp.toml --record` (every group, both modes, both
corners) and our own checks beside it. The hand-off views are built ahead of
the sign-off command, which compares the committed copies with them. It takes
about three and a half hours on 8 threads, most of it in detailed routing, and
needs about 27 GB. Its summary names the
verdict and each own check that passed or missed; the reports are in
`build/signoff/bcp/` and `build/signoff/own/`.

Other targets:

| Command | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `bash tb/run_bench.sh [--lanes 4]` | the bench outside sign-off, at either lane count |
| `make -f flow/Makefile place report` | synthesis through placement, then the reports and picture |
| `make -f flow/Makefile final gds` | the layout to the final database and GDS |
| `make handoff` | the hand-off views of the final database, gathered in `build/handoff/` |
| `make refresh-views` | copies the built LEF, Liberty and arrival files over those in `views/` |
| `make two-instances` | two blocks linked by the views and timed against the port budgets at SS, TT and FF (`VIEWS=build/handoff` for the built ones) |
| `make -f flow/Makefile bumps` | the bump feed points for `[power]` in `signoff/bcp.toml` |
| `make -f flow/Makefile units` | the placement picture by unit, after detailed placement (`units-final` for the final database) |
| `make faults` | the faults group of sign-off alone: each own check fed a planted bad input |
| `bash tests/rtl_row/run.sh` | the one-link case of the rtl check's fault, with the ABC proof beside it (about 17 minutes) |

Every flow stage saves its database in `build/flow/` and reruns only when the
content of its scripts, settings or sources changes. A change made while a run
is on its way is picked up by the stages that start after it, but the run's
hashes keep the content they first read, so the next run rebuilds from the
first stage that reads the changed file. `build/` is not committed.

The flow's stages, in order: synthesis, floorplan (the frozen outline), grid,
scan flops, bit-slice slots, global placement, scan chains, detailed placement,
port buffers and repair, clock trees with balancing and chains reordered by
leaf (`flow/cts.tcl`, `flow/clock_balance.tcl`), hold repair, global route with
setup and hold repair, detailed route with antenna rounds, the ECO by threshold
swaps on the extracted routed design (`flow/eco.tcl`), fill, the final
database with extraction and reports, and the GDS. The slot check runs after
each stage that moves cells, the ECO included.

The hand-off views in `build/handoff/` are the GDS, the LEF abstract, the
netlist, the SPEF, Liberty timing models in functional mode at SS, TT and FF,
the mean clock arrival at each corner and both SDC files. The LEF, Liberty and
arrival files are also committed under `views/`, generated by `make handoff`
(`flow/final.tcl` and `flow/views.tcl`). The interface note (Amravati-BCP
interface, Timing views) says how to time the block with them, and the run
record of the hand-off views compares them with the block.

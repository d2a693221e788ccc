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

Figures come from run r05 (`runs/r05_first_full_pass.rst`): `make signoff` in a
fresh clone, the layout built by the flow of commit `bf75242` with the final
stage from `c684f60`, and the sign-off verdict from `e02a4db`, all on the RTL
frozen at `118590b`. `runs/index.rst` holds the table of runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | WNS -179.6 ps, TNS -24.0 ns, 385 of 21,241 endpoints | r05 sign-off |
| hclk | 2.5 ns, 75 ps uncertainty | met | r05 sign-off |
| Hold at FF and SS | 0 ps, 8 ps uncertainty | FF -4.0 ps on 6 SRAM write-data pins | r05 sign-off |
| Placed WNS before routing | at most 50 ps negative | -43 ps after global placement | r05 |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc, constrained pass; core_clk port registers up to 64.6 ps from their mean against 50 ps | r05 sign-off |
| Slew, capacitance | Liberty and SDC limits | 113 pins over 320 ps, one pin 0.2 fF over; 40 inputs unbuffered | r05 sign-off |
| Outline | 1.3:1, 56% utilization, fixed at freeze | die 217.728 x 168.480 um (36,682.8 um2), core 213.408 x 164.160 um, 56.1% planned, 61.6% final | r05 |
| Clock insertion and skew (our script) | 350 ps, 50 ps at SS | core_clk 342.3 ps, skew 101.7 ps; hclk 82.0 ps, 7.8 ps | r05 |
| Bit-slice slots | within 1 um after detailed placement and every ECO | 2,252 registers, worst 0.625 um, after routing | r05 |
| SLVT share | at most 35% of cells | 3.54% (3,151 of 88,917) | r05 |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7, no net above M7 | r05 sign-off |
| Global-route overflow | 0 | 0 (26.1% of resources) | r05 |
| Router DRC | 0 | 0 after 7 iterations, 0 antenna violations | r05 |
| Sign-off routing, DRC, LVS | LEF rules, kit deck, connectivity | 0 rule violations, opens and shorts; deck 0 in the judged rules (75 of 374 windows); LVS pass | r05 sign-off |
| Static IR drop | 3% a rail | 2.93% VDD, 2.50% VSS on the workload | r05 sign-off |
| Hold buffers (DR-11) | about 2,500 | 8,750, of which 2,657 on SRAM inputs | r05 |
| Scan | 16 + 1 chains, every chain flushed | 17 of 17 intact, 9,983 flops | r05 |
| Floorplan and scan targets (our script) | pin sides, keep-outs, macro orientation, chains on one clock, layers | 0 misses on the final DEF | r05 |
| Four-state reset simulation | no control output unknown | 23 of 23 known, RTL and final netlist | r05 |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,863.5 (5,727 at LANES = 2) | r05 sign-off goals |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | r05 sign-off goals |
| Cells | planned 78,368 at LANES = 2 (measured at freeze; the requirements estimate 53,000), at most 106,000 synthesized | 78,368 at synthesis, 88,917 final | r05 |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass; 99.6% lines, 99.3% branches, no exclusions; 28 of 30 and 19 of 20 | r05 sign-off |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, with the die outline fixed at
  the RTL freeze), the interface (`doc/interface.rst`), the bit-slice
  placement note (`doc/bitslice.rst`) and the review table
  (`doc/design_review.rst`), with each finding's test or run named.
- The bit-exact reference model (`model/`), its FFT check and the bench cases
  it generates (`tests/cases/`).
- The full-size RTL of every unit (`rtl/`), frozen at `118590b`. The last
  changes came from this pass: copies of the read crossbar's select registers
  (a 220 ps global-route miss), `r_out_last` from a reset register (the
  four-state simulation) and the unload's last handshake from the valid
  register rather than the port (the crossing check).
- The self-checking testbench (`tb/`, ten runs); coverage (99.6% of lines,
  99.3% of branches, no exclusions) is part of CI.
- Constraints for both modes, and the flow from synthesis to the GDS
  (`flow/`): scan flops and 17 chains stitched by location, bit-slice slots,
  clock trees with the SRAM clock pins on their registers' leaves, hold
  repair, routing on M2 to M7 with the grid to M9, antenna checks, fill,
  extraction, GDS, abstract, netlist and Liberty views.
- `make signoff`, with our own checks: scan flush, four-state reset
  simulation, slots, utilization, SLVT share, floorplan and scan targets, and
  clock insertion and skew.
- Routing on M2 to M7 with no overflow and no router DRC, and sign-off's
  routing, DRC and LVS checks, static IR drop (2.93% VDD, 2.50% VSS on the
  workload) and power (90 mW at TT) passing.
- A whole sign-off run on the routed design (r05), every miss listed in
  `signoff/pending` with its figure, and `runs/signoff.csv`.

Open (each stands in `signoff/pending`):

- Setup at SS misses by 180 ps on 385 endpoints, from the sample banks' read
  registers through the read crossbar into the lanes' M1 registers. Setup was
  repaired after the tree only at global route, with a bounded number of
  moves, because every move re-timed the whole design.
- The flow's own final timing report reads setup +182 ps at SS where
  sign-off reads -180 ps. The cause is not found, so the flow's repair is
  steered by figures that sign-off does not confirm.
- Hold at FF misses by 4 ps on 6 SRAM write-data pins; 8,750 hold buffers
  against the plan's 2,500, most on scan hops between branches of the tree.
- Clock skew: 101.7 ps at SS against our 50 ps, and the sample-stream port
  registers 65 ps from the port registers' mean against 50 ps.
- Slew on 113 pins, one capacitance, and 40 inputs without a port buffer.
- The rtl check loses the pairing of 943 registers once the scan chains are
  stitched (a `tool:` row). It proves every register on the scan netlist
  before stitching, and equiv proves the final netlist equal to the
  synthesized one.
- Three mutants survive that change only idle macro reads.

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

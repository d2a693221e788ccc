# Amravati-BCP

Amravati-BCP is the reconfigurable baseband coprocessor of a Wi-Fi and LTE
modem: lanes that run radix-2 FFT butterflies, complex multiply-accumulates,
Viterbi branch metrics and add-compare-select with traceback, a
bit-manipulation unit (scrambler, convolutional encoder with puncturing, block
interleaver), address generators and bank crossbars, a configuration manager
that runs chains of 256-bit kernel descriptors, and an AHB-Lite target, around
ten SRAM macros. It is one flat block, `bcp`, in ASAP7 with `core_clk` at
1.0 GHz at SS and `hclk` at 400 MHz, built with LANES = 2. The block is flat,
so sign-off has one level. The block is **not signed off**.

This is **release 1.0**. Its figures come from run r11: `make signoff` in a
fresh clone beside the locked limits, from an empty build folder, with the flow
of commit `2927c3b` on the RTL of `0c416b0`. The release notes
(`doc/release_1.0.rst`) list what is closed and what is open. Release 1.0 is
commit `76038a5` (tag `v1.0`), and r11 stays the best routed database: the
committed views and `runs/signoff.csv` are its own. The RTL was frozen at
commit `118590b`; the ping-pong path-metric file that the requirements give
replaced the shift chains after the freeze (`0c416b0`), inside the frozen
outline.

Since the release, main has changed the flow only:

- synthesis maps unpacked arrays to flops before `synth`, so that registers
  keep the RTL's names. Run r12 took this through the whole layout, and
  sign-off's rtl check passes there;
- the ECO's setup margin is 25 ps, and the ECO sizes up the drivers of pins
  near the slew limit (DR-30, DR-31). Run r12 had both;
- the clock balancer no longer counts negative delays, and gives the SRAM
  clock pins and late leaves drivers of their own (DR-32). This came after
  r12 and has been run only to global route;
- the ECO can size clock drivers to BUFx12, which its list lacked in r12;
- the ECO keeps the size of cells on nets longer than 50 um, whose reroute
  its estimates missed in r12 (DR-30). Tried on r12's routed database up to
  legalization only.

Run r12 (`make signoff` at `30315a4`, `runs/r12_eco_margin_run.rst`) is worse
than r11 in setup and hold, so the targets below stay those of r11 and r12's
figures are given beside them where they differ. Every miss stands in
`signoff/pending` with the figures of both runs.

![Routed design](doc/images/routed.png)

The routed design of run r11: sample banks and twiddle tables along the north
edge with the register channels between them, the configuration memory in the
south-west corner, the survivor memory on the south edge under the lanes, and
the AHB, clock, reset and scan pins on the south edge. The picture is written
by `flow/final.tcl` (`build/flow/reports/routed.png`).

![Placement by unit](doc/images/units.png)

The cells of each unit in the final database of run r11, with the ten SRAM
macros outlined and named. Lane 0 takes the west half and lane 1 the east
half, the path-metric registers form the band across the middle, the read
crossbar sits between the sample banks of both sets, and the bit-manipulation
unit, the configuration manager and the AHB target fill the south half. The
picture is drawn by `flow/unit_picture.py` (`make -f flow/Makefile
units-final`, `build/flow/reports/units_final.png`; `units` draws the
detailed placement).

## Targets and results

Figures come from run r11 (`runs/r11_release_run.rst`). `flow/`, `rtl/` and
`constraints/` are unchanged from `2927c3b` to the release commit, apart from
messages in `flow/Makefile` for a missing final database; after it, only the
synthesis change above. The sign-off command
ended SIGNOFF FAIL in that run: 25 checks pass, rtl, slack and electrical are
open, and rebuilt and clocks failed because the committed views were those of
an earlier layout and a pending row had nothing left under it. Both were
corrected in `ff15d39`, and `signoff run --release` then ran once on the same
build. It ended **SIGNOFF FAIL**: 28 checks pass, rebuilt, clocks and the
record check (20 of 20 figures within 2% of `runs/signoff.csv`) among them,
and rtl, slack and electrical fail, since a release allows nothing open
(`runs/reports/r11_release_verdict.txt`). `runs/signoff.csv` is from r11, and
`runs/index.rst` holds the table of runs.

Run r12 ended SIGNOFF FAIL as well (`runs/reports/r12_signoff.txt`): 26
checks pass, rtl among them, slack and electrical are open, rebuilt fails
because the committed views stay those of r11, and clocks fails on one clock
pin at TT. Where its figures differ from r11's, they are given in brackets.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | WNS -18.9 ps, TNS -98.7 ps, 15 of 22,555 endpoints (r12: -85.6 ps, TNS -2,583 ps, 112 endpoints) | r11 sign-off |
| hclk | 2.5 ns, 75 ps uncertainty | met | r11 sign-off |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | met: +6.6, +7.3 and +4.1 ps (r12: -4.5 ps at FF on 3 endpoints) | r11 sign-off |
| Flow report against sign-off | within about 10 ps | setup -18.9 ps in both; hold at FF +4.1 ps in both, at SS +7.1 against +6.6 ps (r12: setup -85.6 ps and FF hold -4.5 ps in both) | r11 |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc, constrained pass; every port register within 50 ps of its mean | r11 sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | 13 pins over 320 ps at SS (worst 358.3 ps), none at TT or FF; capacitance and port buffers pass (r12: 2 pins at every corner, 374.9 ps at SS) | r11 sign-off |
| Clock-pin slew at TT | at most 60 ps | 54.7 ps (r12: 61.3 ps on one pin) | r11 sign-off |
| Outline | 1.3:1, 56% utilization at the freeze, fixed since | die 217.728 x 168.480 um (36,682.8 um2, goal 36,683 passes), core 213.408 x 164.160 um; 57.8% of it planned, 63.1% final (r12: 57.8%, 63.2%) | r11 |
| Clock insertion and skew (our script) | 350 ps, 50 ps at SS | core_clk 352.3 ps, skew 73.8 ps (r12: 379.9, 101.9); hclk 76.8 ps, 8.2 ps | r11 |
| Bit-slice slots | within 1 um after detailed placement and every ECO | 3,458 registers in 10 groups, worst 0.661 um after every stage | r11 |
| SLVT share | at most 35% of cells | 9.93% (9,089 of 91,498) (r12: 15.14%) | r11 |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | r11 sign-off |
| Global-route overflow | 0 | 0 (27.2% of resources) | r11 |
| Router DRC | 0 | 0 after detailed route and after the ECO, 0 antenna violations | r11 |
| Sign-off routing, DRC, LVS | LEF rules, kit deck, connectivity | pass | r11 sign-off |
| Static IR drop | 3% a rail | 2.92% on the workload (r12: 2.92%) | r11 sign-off |
| Power at TT | workload | 90.1 mW (r12: 90.6 mW) | r11 sign-off |
| Hold buffers (DR-11) | about 2,500 | 5,627: 1,702 SRAM inputs, 488 scan hops, 48 ports, 3,389 functional (r12: 6,437; r05: 8,750) | r11 |
| Scan | 16 + 1 chains, every chain flushed | 17 of 17 intact, 10,640 flops | r11 |
| Floorplan and scan targets (our script) | frozen core, pin sides, keep-outs, macro orientation, chains on one clock, layers | 0 misses | r11 |
| Four-state reset simulation | no control output unknown | 23 of 23 known, RTL and final netlist | r11 |
| Functional proof (our script) | final netlist equal to the scan stage | 10,656 registers and every output | r11 |
| RTL against the final netlist | sign-off's rtl check | open in r11 (registers renamed by synthesis lost their partners); passes in r12, where synthesis keeps the RTL's names | r11, r12 sign-off |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,911 in the bench at LANES = 4; sign-off's goal reads 2,863.5 from 5,727 at LANES = 2, halved | bench, r11 sign-off goals |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | r11 sign-off goals |
| Cells | planned 78,368 at LANES = 2 (measured at freeze; the requirements estimate 53,000), at most 106,000 synthesized | 83,238 at synthesis with the path-metric file, 91,498 final (r12: 83,482 and 92,372) | r11 |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass (lines 99.6%, branches 99.3%, mutants 93.3% and 95.0%); the bench also at LANES = 4 (`tb/run_bench.sh --lanes 4`) | r11 sign-off |
| Two blocks on the views | port budgets at SS, TT and FF | 440 pins each, pass | r11 |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, with the outline fixed at the
  RTL freeze), the interface (`doc/interface.rst`), the bit-slice placement
  note (`doc/bitslice.rst`), the integration notes for the chip team
  (`doc/integration.rst`), the release notes (`doc/release_1.0.rst`) and the
  review table (`doc/design_review.rst`, closure findings DR-18 to DR-32),
  with each finding's test or run named.
- The bit-exact reference model (`model/`), its FFT check and the bench cases
  it generates (`tests/cases/`).
- The full-size RTL (`rtl/`), frozen at `118590b`, with the ping-pong
  path-metric file of the requirements since (`0c416b0`): 2 x 64 x 12-bit
  banks, a one-hot read select, the shuffle write and a one-cycle
  add-compare-select loop (DR-17).
- The self-checking testbench (`tb/`, ten runs at LANES = 2 and 4); coverage
  is part of CI. A watch in each macro model checks that the macro is enabled
  only for a scheduled access (Amravati-BCP specification, Memories), so the
  three mutants of run r12 that changed nothing but macro enables are now
  caught, and the mutants check of sign-off catches 30 of 30 and 20 of 20.
- The flow's timing agrees with sign-off (DR-18, run r07; r11: setup equal,
  hold within 0.5 ps).
- The flow from synthesis to the GDS (`flow/`) inside the frozen outline, with
  port buffers, clock balancing after the tree and chains reordered by leaf,
  hold repair on reference-pin budgets, an ECO on the extracted routed design
  that swaps, sizes and buffers and then routes the changed nets again to
  zero violations (DR-26 to DR-29), the slot check after every stage that
  moves cells, and the hand-off views (`make handoff`, committed under
  `views/` with `rebuilt` entries).
- Hold at every corner and mode, capacitance, port buffers and clock-pin slew
  at TT (run r11).
- `make signoff` with our own checks, each shown to fail on a planted bad
  input (`[[fault]]` entries, `make faults` in CI, eight of them, the ECO's
  route check included).
- Release 1.0 from run r11: sign-off's lock, routing, DRC, LVS, IR drop,
  power, crossings, equiv, gatesim, structure, sdc, constrained, exceptions,
  bench, coverage, mutants, goals and faults pass.
- Sign-off's rtl check on the routed layout (run r12), now that synthesis
  keeps the RTL's register names. The `tool:` row is gone.

Open (each stands in `signoff/pending` with its figure and what was tried):

- Setup at SS misses by 18.9 ps on 15 endpoints in r11 (TNS -98.7 ps), on the
  bank-read to M1 path. The ECO read +5.3 ps with placement estimates on the
  rerouted nets, and extraction found 24 ps more. With a 25 ps margin, r12's
  ECO stopped at -1.2 ps, sized up the drivers of some of the largest nets,
  and extraction read -85.6 ps on 112 endpoints through one of them
  (`place6586`, 194 ps, at the end of a 149 um net). The ECO now keeps
  cells on long nets at their size; on r12's routed design it then reads
  -31.1 ps on estimates, not yet routed. The register after the read
  crossbar that would remove the cause was not tried.
- Hold at FF in r12: -4.5 ps on three address pins of `u_twiddle3` (r11
  passes at every corner).
- Slew: 13 pins at SS in r11 (worst 358.3 ps), which `repair_design` reported
  as mended. The ECO's slew step of r12 leaves 2 pins at every corner, at the
  input of a buffer that the ECO sized up.
- Clock-pin slew at TT in r12: 61.3 ps on one pin, because the ECO's list of
  clock sizes lacked BUFx12. The size is in the list now, not yet through a
  run.
- Our clock script: skew 73.8 ps and insertion 352.3 ps at SS in r11, 101.9
  and 379.9 ps in r12, against 50 and 350 ps. The balancer's fault behind
  much of it (DR-32) is fixed on main, and from r12's placement the tree then
  reads 33.4 and 326.2 ps after its hold repair, but no routed run has been
  made with it.
- Utilization: 57.8% of the frozen core against 56%, from the path-metric
  file after the freeze.
- Setup repair re-times most of the design after each move on this netlist
  (DR-25, cause not found), so it stays bounded at global route.
- Hold buffers are 5,627 (r11) and 6,437 (r12) against about 2,500.
- `tests/rtl_row/run.sh`, the one-link case that reproduced the rtl check's
  fault, now ends "not reproduced" on r12's build: the check passes on the
  scan stage and on the linked copy, and the proof shows both equal
  (`runs/reports/r12_rtl_row.txt`). It stays in as a listed miss.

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
three and a half hours (r11) to four and a half (r12, with other work on the
machine) on 8 threads, most of it in detailed routing and the ECO's routing,
and needs about 34 GB. Its summary names the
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
| `bash tests/rtl_row/stages.sh` | the rtl check on the floorplan, the scan stage and a stitched copy of one build, and the difference between the first two (about 20 minutes) |
| `bash tests/rtl_row/run.sh` | the one-link case of the rtl check's fault; on r12's build it ends "not reproduced", since synthesis keeps the registers' names (a listed miss) |

Every flow stage saves its database in `build/flow/` and reruns only when the
content of its scripts, settings or sources changes. A change made while a run
is on its way is picked up by the stages that start after it, but the run's
hashes keep the content they first read, so the next run rebuilds from the
first stage that reads the changed file. `build/` is not committed.

The flow's stages, in order: synthesis, floorplan (the frozen outline), grid,
scan flops, bit-slice slots, global placement, scan chains, detailed placement,
port buffers and repair, clock trees with balancing and chains reordered by
leaf (`flow/cts.tcl`, `flow/clock_balance.tcl`), hold repair, global route with
setup and hold repair, detailed route with antenna rounds, extraction of the
routed design in a session of its own (`flow/extract.tcl`), the ECO on it
(`flow/eco.tcl`: threshold swaps and sizing on the failing paths, electrical
and hold repair, clock leaf drivers sized for the TT pin slew, port buffers,
then legalization of the changed cells and an incremental route that must end
clean), fill, the final database with extraction and reports, and the GDS. The slot check runs after
each stage that moves cells, the ECO included.

The hand-off views in `build/handoff/` are the GDS, the LEF abstract, the
netlist, the SPEF, Liberty timing models in functional mode at SS, TT and FF,
the mean clock arrival at each corner and both SDC files. The LEF, Liberty and
arrival files are also committed under `views/`, generated by `make handoff`
(`flow/final.tcl` and `flow/views.tcl`). The interface note (Amravati-BCP
interface, Timing views) says how to time the block with them, and the run
record of the hand-off views compares them with the block.

# Amravati-BCP

Amravati-BCP is the reconfigurable baseband coprocessor of a Wi-Fi and LTE
modem: lanes that run radix-2 FFT butterflies, complex multiply-accumulates,
Viterbi branch metrics and add-compare-select with traceback, a
bit-manipulation unit (scrambler, convolutional encoder with puncturing, block
interleaver), address generators and bank crossbars, a configuration manager
that runs chains of 256-bit kernel descriptors, and an AHB-Lite target, around
ten SRAM macros. It is one flat block, `bcp`, in ASAP7 with `core_clk` at
1.0 GHz at SS and `hclk` at 400 MHz, built with LANES = 2. The block is flat,
so sign-off has one level. The sign-off command gives **SIGNOFF PASS** on the
layout of run r13, 31 checks passing, in a `--release` run. One of our own
checks, utilization, still misses (below).

The figures below come from run r13 (`runs/r13_route_estimates_run.rst`):
`make signoff` in a fresh clone from an empty build folder, on the RTL of
`0c416b0`. The run's last commit is not kept in this repository; main has its
RTL and flow from `27b50d2` on. It meets setup, hold,
slew, capacitance and clock limits at SS, TT and FF in both modes. The
sign-off command of that run ended SIGNOFF FAIL on one check, rebuilt,
because the committed views were still those of r11. The views and
`runs/signoff.csv` are r13's since, and `signoff run signoff/bcp.toml
--release` on the same build ended **SIGNOFF PASS bcp: 31 passed** (frozen,
antenna and levels not applicable), with rebuilt and the record check (20 of
20 figures) among them (`runs/reports/r13_release_verdict.txt`). Of our own
checks, all but utilization pass. Main has the RTL and the flow of r13. Since
`27b50d2` only the SLVT check's report by unit, the final report's classing of
hold buffers (`flow/final.tcl`, DR-36), two probes (`scripts/crpr_tags.tcl`,
`scripts/hold_causes.tcl`), the pending list, the documents, and the views and
figures changed.

Run r14 (`runs/r14_utilization_run.rst`) took the RTL that meets the
utilization target (56.36% at synthesis, DR-35) through the detailed route
with 0 violations, and then stopped in the ECO, whose route left 505
violations after 922 hold buffers (DR-37). That RTL is on `2ffc537` and not on
main, since no layout of it is signed off. Run r15
(`runs/r15_hold_cells.rst`) cut the hold buffers of the tree stage from 4,925
to 1,833 with the kit's delay cell (DR-36), to global route only.

Release 1.0 (`76038a5`, run r11, `doc/release_1.0.rst`) is the previous
layout. It missed setup by 18.9 ps. Run r12 (`runs/r12_eco_margin_run.rst`)
was worse than r11. r13 replaces both as the best routed database.

What took setup from -18.9 ps (r11) to +27.0 ps:

- setup repair after the tree and at global route runs with CRPR off. With
  the propagated tree, CRPR gave every launching clock pin tags of its own,
  which made each move take seconds (DR-25). Repair after the tree now takes
  setup to +0.1 ps on placement estimates in a 454 s stage;
- global route assigns layers by resistance. Without it the crossbar's nets
  came out at about twice their estimated capacitance, and setup read
  -279 ps at global route against +0.1 ps on the estimate (DR-34). With it
  the stage ends at 0.0 ps, and the ECO starts from -11.8 ps after
  extraction (r12: -173.1 ps);
- the clock balancer stops counting negative delays, and gives the SRAM
  clock pins and late leaves drivers of their own (DR-32). Our clock script
  now reads 311 ps of insertion and 44 ps of skew at SS;
- the ECO's threshold swaps then finish setup (+26.1 ps, exact, since a swap
  changes no wire), and it repairs hold to 12 ps, because its estimates fell
  10.4 ps short at FF in r13 and 9.5 ps in r12.

![Routed design](doc/images/routed.png)

The routed design of run r13: sample banks and twiddle tables along the north
edge with bank 3 on the east, the configuration memory in the south-west
corner, the survivor memory on the south edge under the lanes, and the AHB,
clock, reset and scan pins on the south edge. The picture is written by
`flow/final.tcl` (`build/flow/reports/routed.png`).

![Placement by unit](doc/images/units.png)

The cells of each unit in the final database of run r13, with the ten SRAM
macros outlined and named. Lane 0 takes the west half and lane 1 the east
half, the path-metric registers form the band across the middle, the read
crossbar sits between the sample banks of both sets, and the bit-manipulation
unit, the configuration manager and the AHB target fill the south half. The
picture is drawn by `flow/unit_picture.py` (`make -f flow/Makefile
units-final`, `build/flow/reports/units_final.png`; `units` draws the
detailed placement).

## Targets and results

Figures come from run r13 unless the last column says otherwise.
`runs/index.rst` holds the table of runs. r11's figures are given in
brackets where they differ.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | met: WNS +27.0 ps on `u_bank0/rdata[5]` to lane 0's `m1_sum[3][19]` (r11: -18.9 ps, 15 endpoints) | r13 sign-off |
| hclk | 2.5 ns, 75 ps uncertainty | met | r13 sign-off |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | met: +23.4, +16.6 and +1.6 ps (r11: +6.6, +7.3 and +4.1 ps) | r13 sign-off |
| Flow report against sign-off | within about 10 ps | setup +27.0 ps and FF hold +1.6 ps in both | r13 |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc, constrained pass; port registers within 14.2 ps of their mean at SS | r13 sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met: worst slew 286.2 ps at SS, worst load 21.0 fF against 23.0 fF, every port buffered (r11: 13 pins over 320 ps) | r13 sign-off |
| Clock-pin slew at TT | at most 60 ps | 25.2 ps | r13 sign-off |
| Outline | 1.3:1, 56% utilization at the freeze, fixed since | die 217.728 x 168.480 um (36,682.8 um2, goal 36,683 passes), core 213.408 x 164.160 um; 57.8% of it planned, 63.0% final (56.36% planned on the RTL of r14, not on main) | r13, r14 synthesis |
| Clock insertion and skew (our script) | 350 ps, 50 ps at SS | core_clk 311 ps, skew 44 ps (FF 183 and 26 ps); hclk 82 and 9 ps (r11: core_clk 352.3 and 73.8 ps) | r13 |
| Bit-slice slots | within 1 um after detailed placement and every ECO | 3,458 registers in 10 groups, worst 0.661 um after every stage | r13 |
| SLVT share | at most 35% of cells | 3.89% (3,556 of 91,479), most in the read crossbar (11.5%) and the lanes (7.1% and 9.2%); by unit in `runs/reports/r13_slvt_by_unit.txt` (r11: 9.93%) | r13 |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | r13 sign-off |
| Global-route overflow | 0 | 0 (26.7% of resources) | r13 |
| Router DRC | 0 | 0 after detailed route and after the ECO, 0 antenna violations | r13 |
| Sign-off routing, DRC, LVS | LEF rules, kit deck, connectivity | pass | r13 sign-off |
| Static IR drop | 3% a rail | 2.91% VDD, 2.50% VSS on the workload (r11: 2.92%) | r13 sign-off |
| Power at TT | workload | 89.9 mW (r11: 90.1 mW) | r13 sign-off |
| Hold buffers (DR-11) | about 2,500 | 5,621 as r13's report classed them: 1,183 SRAM inputs, 585 scan hops, 78 ports, 3,775 functional (r11: 5,627; r05: 8,750). Counted through the registers' output inverters, 4,504 of the 4,925 buffers of r14's tree stage reach SRAM inputs, whose Liberty asks 50 ps of hold at every corner (DR-36); with the delay cell HB4xp67 that stage took 1,833 (r15, not routed) | r13, r14, r15 |
| Scan | 16 + 1 chains, every chain flushed | 17 of 17 intact, 10,637 flops | r13 |
| Floorplan and scan targets (our script) | frozen core, pin sides, keep-outs, macro orientation, chains on one clock, layers | 0 misses | r13 |
| Four-state reset simulation | no control output unknown | 23 of 23 known, RTL and final netlist | r13 |
| Functional proof (our script) | final netlist equal to the scan stage | 10,653 registers and every output | r13 |
| RTL against the final netlist | sign-off's rtl check | pass, 7 of 7 items (open in r11) | r13 sign-off |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,911 in the bench at LANES = 4; sign-off's goal reads 2,863.5 from 5,727 at LANES = 2, halved | bench, r13 sign-off goals |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | r13 sign-off goals |
| Cells | planned 78,368 at LANES = 2 (measured at freeze; the requirements estimate 53,000), at most 106,000 synthesized | 83,482 at synthesis with the path-metric file, 91,479 final (r11: 83,238 and 91,498) | r13 |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass (lines 99.6%, branches 99.3%, mutants 100% and 100%); the bench also at LANES = 4 (`tb/run_bench.sh --lanes 4`) | r13 sign-off |
| Two blocks on the views | port budgets at SS, TT and FF | 440 pins each, pass | r13 |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, with the outline fixed at the
  RTL freeze), the interface (`doc/interface.rst`), the bit-slice placement
  note (`doc/bitslice.rst`), the integration notes for the chip team
  (`doc/integration.rst`), the release notes (`doc/release_1.0.rst`) and the
  review table (`doc/design_review.rst`, closure findings DR-18 to DR-37),
  with each finding's test or run named.
- The bit-exact reference model (`model/`), its FFT check and the bench cases
  it generates (`tests/cases/`).
- The full-size RTL (`rtl/`), frozen at `118590b`, with the ping-pong
  path-metric file of the requirements since (`0c416b0`): 2 x 64 x 12-bit
  banks, a one-hot read select, the shuffle write and a one-cycle
  add-compare-select loop (DR-17).
- The self-checking testbench (`tb/`, ten runs at LANES = 2 and 4); coverage
  is part of CI. A watch in each macro model checks that the macro is enabled
  only for a scheduled access (Amravati-BCP specification, Memories). It
  catches the three mutants that survived r12, which changed nothing but macro
  enables. Sign-off's mutants check catches 30 of 30 and 20 of 20 in r13 and
  in CI.
- The flow's timing agrees with sign-off (DR-18, run r07; r13: setup and
  hold equal to 0.1 ps).
- The flow from synthesis to the GDS (`flow/`) inside the frozen outline, with
  port buffers, clock balancing after the tree and chains reordered by leaf,
  setup and hold repair after the tree and at global route, resistance-aware
  global route, an ECO on the extracted routed design that swaps, sizes and
  buffers and then routes the changed nets again to zero violations (DR-26 to
  DR-29), the slot check after every stage that moves cells, and the hand-off
  views (`make handoff`, committed under `views/` with `rebuilt` entries).
- SIGNOFF PASS from the sign-off command on the layout of r13 (`--release`,
  31 checks).
- Setup, hold, slew, capacitance, port buffers, port skew and clock-pin slew at
  every corner and mode (run r13).
- The clock tree against our 350 ps and 50 ps targets (r13, DR-32).
- The cause of the slow setup repair (DR-25): CRPR on the propagated tree.
- `make signoff` with our own checks, each shown to fail on a planted bad
  input (`[[fault]]` entries, `make faults` in CI, eight of them, the ECO's
  route check included).
- Sign-off's rtl check on the routed layout (runs r12 and r13).

Open (each stands in `signoff/pending` with its figure and what was tried):

- Utilization: 57.80% of the frozen core at synthesis against 56% +- 0.5,
  from the path-metric file after the freeze. Two attempts are recorded: the
  lane M1/M2 split of DR-33 alone (57.21%), and the split with a clock gate
  for each write group of the path-metric file (56.36%, DR-35, `2ffc537`).
  The second meets the target, and its run r14 stopped in the ECO (DR-37), so
  main keeps r13's RTL and the miss.
- Hold buffers are 5,621 against about 2,500 (no target in sign-off). The
  cause is found (DR-36): SRAM inputs with a flat 50 ps hold at every corner,
  macro clocks that arrive after their input registers, and BUFx2 as the only
  repair cell. The delay cell HB4xp67 cuts the tree stage's buffers from
  4,925 to 1,833 (r15, `5d9ee41`), not yet routed.
- The ECO of r14 added 922 hold buffers for its 12 ps margin, where r13's
  added 45, and its route then stopped at 505 violations (DR-37). A side ECO
  bounded at 101 buffers still began its route at 7,005 violations (8,227
  with 922), so the buffers are not the whole cause; the cause is not found.
- FF hold passes by 1.6 ps on a sample-bank address pin, and the ECO's
  estimate of it was 10.4 ps high. A larger estimate error would show there
  first.
- `tests/rtl_row/run.sh`, the one-link case that reproduced the rtl check's
  fault, ends "not reproduced" on r12's build: the check passes on the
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
about four hours (r13, counting only the stages it kept) on 8 threads, most
of it in detailed routing and the ECO's routing, and needs about 34 GB. Its summary names the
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
leaf (`flow/cts.tcl`, `flow/clock_balance.tcl`), setup and hold repair, global
route with resistance-aware layers and setup and hold repair, detailed route with antenna rounds, extraction of the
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

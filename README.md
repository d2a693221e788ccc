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
layout of run r16, 31 checks passing, in a `--release` run. One of our own
checks, the clock script's skew target, misses (below).

The figures below come from run r16 (`runs/r16_full_route_eco.rst`) unless a
row names another run. Run r16 took run r14's routed database
(`runs/r14_utilization_run.rst`, RTL and flow of `2ffc537`) through the ECO,
now followed by a full detailed route (DR-37), the final stage, the hand-off
views and `make signoff` on commit `d02bbfe`; the views and
`runs/signoff.csv` of that run were committed (`ee41fce`) and `signoff run
signoff/bcp.toml --release` on the same build ended **SIGNOFF PASS bcp: 31
passed** (frozen, antenna and levels not applicable), with rebuilt and the
record check among them (`runs/reports/r16_release_verdict.txt`). Main has the
RTL, the flow, the views and the recorded figures of `ee41fce`; since then the
documents, the report excerpts and the stage dependencies in `flow/Makefile`
changed (DR-39: the clock stage now also depends on the balancer's script,
and every stage on the SDC), which changes no stage's content.

The RTL of r16 is the one that meets the utilization target: the lane M1/M2
split (DR-33) and a clock gate for each write group of the path-metric file
(DR-35) take the synthesized netlist from 57.80% of the frozen core (r13) to
56.36%, inside 56% +- 0.5. It meets setup at SS by 6.9 ps and hold at FF by
3.4 ps. Of our own checks, all pass but the clock script: core_clk skew at SS
is 61.2 ps against our 50 ps, because the clock pin of `u_bank0`'s macro comes
12 ps after the latest register (DR-38); sign-off's own clock checks pass.

Run r13 (`runs/r13_route_estimates_run.rst`) is the previous signed-off
layout, on the RTL before the utilization fix (setup +27.0 ps, utilization
57.80%). Release 1.0 (`76038a5`, run r11, `doc/release_1.0.rst`) is older and
missed setup by 18.9 ps.

What took setup from -18.9 ps (r11) to +27.0 ps (r13):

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

In r16 the ECO's route of the changed nets alone stopped on a pin without an
access point and its second attempt never cleared the 505 violations that the
first had left (r14), so the ECO now routes the whole design again after its
edits (DR-37). That route converged like the route stage (0 violations, 0
antenna violations), and cost setup: +28.4 ps on the ECO's estimate, +6.9 ps
once extracted.

![Routed design](doc/images/routed.png)

The routed design of run r16: sample banks and twiddle tables along the north
edge with bank 3 on the east, the configuration memory in the south-west
corner, the survivor memory on the south edge under the lanes, and the AHB,
clock, reset and scan pins on the south edge. The picture is written by
`flow/final.tcl` (`build/flow/reports/routed.png`).

![Placement by unit](doc/images/units.png)

The cells of each unit in the final database of run r16, with the ten SRAM
macros outlined and named. Lane 0 takes the west half and lane 1 the east
half, the path-metric registers form the band across the middle, the read
crossbar sits between the sample banks of both sets, and the bit-manipulation
unit, the configuration manager and the AHB target fill the south half. The
picture is drawn by `flow/unit_picture.py` (`make -f flow/Makefile
units-final`, `build/flow/reports/units_final.png`; `units` draws the
detailed placement).

## Targets and results

Figures come from run r16 unless the last column says otherwise; r13's are
given in brackets where they differ. `runs/index.rst` holds the table of runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | met: WNS +6.9 ps on `u_bank0/rdata[41]` to lane 0's `acs_ndx_q[0][7]` (r13: +27.0 ps) | r16 sign-off |
| hclk | 2.5 ns, 75 ps uncertainty | met | r16 sign-off |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | met: +13.3, +12.5 and +3.4 ps (r13: +23.4, +16.6 and +1.6 ps) | r16 sign-off |
| Flow report against sign-off | within about 10 ps | setup +6.9 ps and FF hold +3.4 ps in both | r16 |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc, constrained pass; port registers within 18.8 ps of their mean at SS (r13: 14.2 ps) | r16 sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met: worst slew 314.3 ps at FF and 306.9 ps at SS against 320 ps, worst load 20.6 fF against 23.0 fF, every port buffered | r16 sign-off |
| Clock-pin slew at TT | at most 60 ps | 25.8 ps | r16 sign-off |
| Outline | 1.3:1, 56% utilization at the freeze, fixed since | die 217.728 x 168.480 um (36,682.8 um2, goal 36,683 passes), core 213.408 x 164.160 um; 56.36% of it planned, 61.21% final (r13: 57.80% and 63.02%) | r16 |
| Clock insertion and skew (our script) | 350 ps, 50 ps at SS | **missed**: core_clk 334.7 ps, skew 61.2 ps, from `u_bank0`'s macro clock pin 12 ps after the latest register (49.2 ps without it; DR-38); FF 198.5 and 36.2 ps; hclk 81.0 and 8.7 ps (r13: core_clk 311 and 44 ps). Sign-off's clock checks pass, reading 48.7 ps of skew | r16 |
| Bit-slice slots | within 1 um after detailed placement and every ECO | 3,694 registers in 10 groups, worst 0.675 um after every stage that moves cells, the ECO included | r14, r16 |
| SLVT share | at most 35% of cells | 2.75% (2,294 of 83,389), most in the read crossbar (7.4%) and the lanes (7.0% and 4.6%); by unit in `runs/reports/r16_slvt_by_unit.txt` (r13: 3.89%) | r16 |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | r16 sign-off |
| Global-route overflow | 0 | 0 (26.53% of resources) | r14 |
| Router DRC | 0 | 0 after the detailed route (r14) and after the ECO's full route, 0 antenna violations | r14, r16 |
| Sign-off routing, DRC, LVS | LEF rules, kit deck, connectivity | pass | r16 sign-off |
| Static IR drop | 3% a rail | 2.90% VDD, 2.50% VSS on the workload (r13: 2.91% VDD) | r16 sign-off |
| Power at TT | workload | 89.0 mW (r13: 89.9 mW) | r16 sign-off |
| Hold buffers (DR-11) | about 2,500 | **6,322**, counted through the registers' output inverters: 5,329 reach SRAM inputs, 880 scan hops, 53 ports, 60 functional (r13: 5,621 as its report classed them). Repair reported 4,925 at the tree stage, 40 at global route and 922 in the ECO for its 12 ps margin, 5,887 in all; the final report counts the cells that repair named as hold buffers, and the 435 between the two counts were not traced. The SRAM inputs ask 50 ps of hold at every corner and their macro clocks come late (DR-36, DR-38); with the delay cell HB4xp67 the tree stage took 1,833 (r15, not routed) | r14, r15, r16 |
| Scan | 16 + 1 chains, every chain flushed | 17 of 17 intact, 10,873 flops | r16 |
| Floorplan and scan targets (our script) | frozen core, pin sides, keep-outs, macro orientation, chains on one clock, layers | 0 misses | r16 |
| Four-state reset simulation | no control output unknown | 23 of 23 known, RTL and final netlist | r16 |
| Functional proof (our script) | final netlist equal to the scan stage | 10,889 registers and every output | r16 |
| RTL against the final netlist | sign-off's rtl check | pass, 7 of 7 items | r16 sign-off |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,911 in the bench at LANES = 4; sign-off's goal reads 2,863.5 from 5,727 at LANES = 2, halved | bench, r16 sign-off goals |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | r16 sign-off goals |
| Cells | planned 78,368 at LANES = 2 (measured at freeze; the requirements estimate 53,000), at most 106,000 synthesized | 77,104 at synthesis, 83,389 final (r13: 83,482 and 91,479) | r16 |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass (lines 99.64%, branches 99.26%, mutants 100% and 100%); the bench also at LANES = 4 (`tb/run_bench.sh --lanes 4`) | r16 sign-off |
| Two blocks on the views | port budgets at SS, TT and FF | 440 pins each, pass | r16 |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, with the outline fixed at the
  RTL freeze), the interface (`doc/interface.rst`), the bit-slice placement
  note (`doc/bitslice.rst`), the integration notes for the chip team
  (`doc/integration.rst`), the release notes (`doc/release_1.0.rst`) and the
  review table (`doc/design_review.rst`, closure findings DR-18 to DR-39),
  with each finding's test or run named.
- The bit-exact reference model (`model/`), its FFT check and the bench cases
  it generates (`tests/cases/`).
- The full-size RTL (`rtl/`), frozen at `118590b`, with the ping-pong
  path-metric file of the requirements since (`0c416b0`): 2 x 64 x 12-bit
  banks, a one-hot read select, the shuffle write and a one-cycle
  add-compare-select loop (DR-17); its write groups clocked by gates of their
  own and the lanes' partial-product compression split between M1 and M2
  since `2ffc537` (DR-33, DR-35).
- Utilization: 56.36% of the frozen core at synthesis against 56% +- 0.5
  (r13: 57.80%), on a signed-off layout (r16).
- The self-checking testbench (`tb/`, ten runs at LANES = 2 and 4); coverage
  is part of CI. A watch in each macro model checks that the macro is enabled
  only for a scheduled access (Amravati-BCP specification, Memories). It
  catches the three mutants that survived r12, which changed nothing but macro
  enables. Sign-off's mutants check catches 30 of 30 and 20 of 20 in r16 and
  in CI.
- The flow's timing agrees with sign-off (DR-18, run r07; r16: setup and
  hold equal to 0.1 ps).
- The flow from synthesis to the GDS (`flow/`) inside the frozen outline, with
  port buffers, clock balancing after the tree and chains reordered by leaf,
  setup and hold repair after the tree and at global route, resistance-aware
  global route, an ECO on the extracted routed design that swaps, sizes and
  buffers and then routes the design again in full to zero violations (DR-26
  to DR-29, DR-37), the slot check after every stage that moves cells, and
  the hand-off views (`make handoff`, committed under `views/` with `rebuilt`
  entries).
- SIGNOFF PASS from the sign-off command on the layout of r16 (`--release`,
  31 checks).
- Setup, hold, slew, capacitance, port buffers, port skew and clock-pin slew at
  every corner and mode (run r16).
- The cause of the slow setup repair (DR-25): CRPR on the propagated tree.
- The cause of r14's ECO route failure (DR-37): a stop on a pin without an
  access point, and a second attempt that began from the stopped one's wires.
- `make signoff` with our own checks, each shown to fail on a planted bad
  input (`[[fault]]` entries, `make faults` in CI, eight of them, the ECO's
  route check included).
- Sign-off's rtl check on the routed layout (runs r12, r13 and r16).

Open:

- Our clock script's skew target (in `signoff/pending`): core_clk skew 61.2 ps
  at SS against 50 ps, insertion 334.7 ps within 350 ps. The clock pin of
  `u_bank0`'s macro comes 12 ps after the latest register, behind the
  balancer's branch for late leaves and a driver of its own; without it the
  skew is 49.2 ps (DR-38). The tree of r14 already read 61.8 ps before the
  ECO. A first attempt (run r17, `runs/r17_macro_clock_drivers.rst`,
  `e02f6aa` off main) feeds each macro clock driver one level above the leaf:
  48.0 ps at global route, 50.0 ps routed and 49.9 ps on its final database, on the limit, with the macro
  pins now the earliest sinks; it also took the tree stage's hold buffers
  from 4,925 to 2,941, and its final stage reads setup +21.2 ps at SS and FF
  hold +7.1 ps (r16: +6.9 and +3.4 ps). Its layout has no views or sign-off
  run yet, and main keeps r16's balancer. Two more attempts are owed before
  the miss may stand.
- Setup at SS passes by 6.9 ps. The ECO's full route cost 21.5 ps against
  the ECO's estimate (+28.4 ps), so an ECO that leaves less than about 25 ps
  on its estimate would miss after the route.
- Hold buffers are 6,322 against about 2,500 (no target in sign-off). The
  cause is found (DR-36): SRAM inputs with a flat 50 ps hold at every corner,
  macro clocks that arrive after their input registers (DR-38), and BUFx2 as
  the only repair cell; the ECO adds 922 for its 12 ps margin. Run r17's
  early macro clocks took repair's count from 5,887 to 3,293 (2,941 at the
  tree stage, 317 in the ECO), not yet signed off. The delay cell HB4xp67
  cuts the tree stage's buffers from 4,925 to 1,833 (r15, `5d9ee41`), not
  yet routed.
- Why the router found no access point on `u_bmu/u_fifo/entry_q[3][121]` pin
  D in r14's incremental route is not known; the full route of r16 did not
  stop (DR-37).
- The clock stage rewrites `scan_chains.txt` in the build folder, the list
  that the chain stage wrote and that the clock stage reads, so a clock stage
  run again without the chain stage starts from the reordered list (DR-39).
  Stage inputs that the Makefile did not list (the balancer's script and the
  SDC) are listed since `8acd78e`; no stage has yet been rebuilt because of
  them.
- FF hold passes by 3.4 ps on a sample-bank address pin (`u_bank3/addr_q[7]`
  to the macro), where the ECO's estimate read 12.0 ps.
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
about five hours on 8 threads (r14's stages and r16's ECO: 7,486 s to
extraction, 4,935 s of ECO, then fill, the final stage, views and checks),
most of it in the two detailed routes, and needs about 34 GB. Its summary names the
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
then legalization of the changed cells and a full detailed route from the
global route's guides that must end clean), fill, the final database with extraction and reports, and the GDS. The slot check runs after
each stage that moves cells, the ECO included.

The hand-off views in `build/handoff/` are the GDS, the LEF abstract, the
netlist, the SPEF, Liberty timing models in functional mode at SS, TT and FF,
the mean clock arrival at each corner and both SDC files. The LEF, Liberty and
arrival files are also committed under `views/`, generated by `make handoff`
(`flow/final.tcl` and `flow/views.tcl`). The interface note (Amravati-BCP
interface, Timing views) says how to time the block with them, and the run
record of the hand-off views compares them with the block.

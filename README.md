# Amravati-BCP

Amravati-BCP is the reconfigurable baseband coprocessor of a Wi-Fi and LTE
modem: lanes that run radix-2 FFT butterflies, complex multiply-accumulates,
Viterbi branch metrics and add-compare-select with traceback, a
bit-manipulation unit (scrambler, convolutional encoder with puncturing, block
interleaver), address generators and bank crossbars, a configuration manager
that runs chains of 256-bit kernel descriptors, and an AHB-Lite target, around
ten SRAM macros. It is one flat block, `bcp`, in ASAP7 with `core_clk` at
1.0 GHz at SS and `hclk` at 400 MHz, built with LANES = 2. The block is flat,
so sign-off has one level. The sign-off command gave **SIGNOFF PASS** on the
layout of run r18, 31 checks passing in a `--release` run, and every one of our
own checks passed.

That layout was not built from committed files alone: r18 began from
synthesis and placement databases of earlier runs. A clean build of
`eeec885` with `make signoff` failed sign-off's `rebuilt` check, since its
views differ from the committed ones (DR-41). Main's flow has also changed
since r18: the ECO's sizing trim is removed, the clock procedures are shared,
and the flow runs on 12 threads (`96da50e`, `c99526f`). So `make signoff` on
main is expected to end **SIGNOFF OPEN** with `rebuilt` on the pending list,
and no clean build of main has yet run to the end. Run r19
(`runs/r19_repeatability.rst`) is the work on this: the tree stage gives the
same database twice from one placement, and a clean route at 8 threads gave
the same violation count after each of its eight iterations as the clean
build of `eeec885`. A clean build of main at 12 threads gives the next views,
and a second clean build must reproduce them before a release.

The figures below come from run r18 (`runs/r18_chains_clock_swaps.rst`) unless
a row names another run. Run r18 took r17's repaired placement (r14's stages
on the RTL of `2ffc537`) through the chain stage, the clock tree, global and
detailed route, the ECO, fill, a new threshold-swap stage, the final stage, the
hand-off views and the checks of `make signoff`, on the flow of `f239970`. The
views and `runs/signoff.csv` of that run were committed (`5fa4949`), and
`signoff run signoff/bcp.toml --release` on the same build ended **SIGNOFF
PASS bcp: 31 passed** (frozen, antenna and levels not applicable), with rebuilt
and the record check among them (`runs/reports/r18_release_verdict.txt`). Main has the RTL, the flow, the views
and the recorded figures of `5fa4949`; the commits after it change documents,
pictures and report excerpts only.

Run r18 closes our clock script's skew target: core_clk skew is 37.1 ps at SS
against 50 ps (r16: 61.2 ps), after three attempts (DR-38):

- the balancer feeds each macro clock driver one level above its leaf, so
  that the macro pins come early (r17, in `c0a6076`). Skew sat at the limit:
  49.2 ps on r18's routed database;
- the ECO sizes the clock buffers of the latest sinks on the extracted wires
  (`c4aec10`). It read 45.5 ps before its full route, and 54.2 ps on the
  final database: a resized buffer moves, and its nets are routed again
  (DR-40);
- a stage after fill swaps buffers and clock gates on the latest sinks' clock
  paths to SLVT on the extraction of the filled design (`f239970`). A swap
  moves no cell and changes no wire: 8 swaps, 37.1 ps, and that is the final
  figure. The same stage cleared the four pins that the ECO's full route had
  left 0.4 to 3.9 ps over the slew limit.

Run r18 also fixed a flow fault that broke run r17's scan chains (DR-39). The
clock stage had read a chain list that an earlier clock stage had already
reordered. The chain stage now writes a list of its own, and the clock stage
checks it against the database before reordering.

It meets setup at SS by 13.4 ps and hold at FF by 3.2 ps. Hold buffers fall
from 6,322 (r16) to 4,360, since the macro clocks now come early.

Run r16 (`runs/r16_full_route_eco.rst`) is the previous signed-off layout,
on the same RTL, with r16's balancer (setup +6.9 ps, core_clk skew 61.2 ps).
Run r13 (`runs/r13_route_estimates_run.rst`) is older, on the RTL before the
utilization fix (57.80%). Release 1.0 (`76038a5`, run r11,
`doc/release_1.0.rst`) missed setup by 18.9 ps.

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
once extracted (r18: +25.1 and +18.6 ps).

![Routed design](doc/images/routed.png)

The routed design of run r18: sample banks and twiddle tables along the north
edge with bank 3 on the east, the configuration memory in the south-west
corner, the survivor memory on the south edge under the lanes, and the AHB,
clock, reset and scan pins on the south edge. The picture is written by
`flow/final.tcl` (`build/flow/reports/routed.png`).

![Placement by unit](doc/images/units.png)

The cells of each unit in the final database of run r18, with the ten SRAM
macros outlined and named. Lane 0 takes the west half and lane 1 the east
half, the path-metric registers form the band across the middle, the read
crossbar sits between the sample banks of both sets, and the bit-manipulation
unit, the configuration manager and the AHB target fill the south half. The
picture is drawn by `flow/unit_picture.py` (`make -f flow/Makefile
units-final`, `build/flow/reports/units_final.png`; `units` draws the
detailed placement).

## Targets and results

Figures come from run r18 unless the last column says otherwise; r16's are
given in brackets where they differ. `runs/index.rst` holds the table of runs.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | met: WNS +13.4 ps on `u_xbar_rd`'s lane-0 half register to lane 0's `m1_sum_low[0][10]` (r16: +6.9 ps) | r18 sign-off |
| hclk | 2.5 ns, 75 ps uncertainty | met | r18 sign-off |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | met: +16.3, +14.2 and +3.2 ps (r16: +13.3, +12.5 and +3.4 ps) | r18 sign-off |
| Flow report against sign-off | within about 10 ps | setup +13.4 ps and FF hold +3.2 ps in both | r18 |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc, constrained pass; port registers within 16.0 ps of their mean at SS (r16: 18.8 ps) | r18 sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met: worst slew 319.2 ps at FF and 298.7 ps at SS against 320 ps, worst load 20.6 fF against 23.0 fF, every port buffered. The first final database of r18 had four pins over (DR-40) | r18 sign-off |
| Clock-pin slew at TT | at most 60 ps | 25.6 ps | r18 sign-off |
| Outline | 1.3:1, 56% utilization at the freeze, fixed since | die 217.728 x 168.480 um (36,682.8 um2, goal 36,683 passes), core 213.408 x 164.160 um; 56.36% of it planned, 60.82% final (r16: 61.21%) | r18 |
| Clock insertion and skew (our script) | 350 ps, 50 ps at SS | met: core_clk 310.5 ps and **37.1 ps** at SS, 192.3 and 30.2 ps at FF; hclk 81.4 and 8.8 ps (r16: core_clk 334.7 and 61.2 ps). Sign-off's clock checks pass, reading 34.2 ps | r18 |
| Bit-slice slots | within 1 um after detailed placement and every ECO | 3,694 registers in 10 groups, worst 0.675 um after every stage that moves cells, the ECO included | r18 |
| SLVT share | at most 35% of cells | 2.11% (1,722 of 81,465); the largest shares are the path-metric file's (5.6%), the read crossbar's (5.5%) and the lanes' (4.2% and 3.9%); by unit in `runs/reports/r18_slvt_by_unit.txt` (r16: 2.75%) | r18 |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | r18 sign-off |
| Global-route overflow | 0 | 0 (26.39% of resources) | r18 |
| Router DRC | 0 | 0 after the detailed route and after the ECO's full route, 0 antenna violations | r18 |
| Sign-off routing, DRC, LVS | LEF rules, kit deck, connectivity | pass | r18 sign-off |
| Static IR drop | 3% a rail | 2.89% VDD, 2.49% VSS on the workload (r16: 2.90% VDD) | r18 sign-off |
| Power at TT | workload | 88.7 mW (r16: 89.0 mW) | r18 sign-off |
| Hold buffers (DR-11) | about 2,500 | **4,360**, counted through the registers' output inverters: 3,353 reach SRAM inputs, 873 scan hops, 70 ports, 64 functional (r16: 6,322). Repair's messages summed to 3,159 (2,960 + 43 + 156); the ECO's hold repair makes about 6.6 cells for each buffer its message counts (r19: 199 in the message, 1,311 cells in the database, DR-44), and the database's count stands. The SRAM inputs ask 50 ps of hold at every corner (DR-36); with the delay cell HB4xp67 the tree stage of r15 took 1,833 where r16's tree took 4,925 (not routed) | r18, r15, r19 |
| Scan | 16 + 1 chains, every chain flushed | 17 of 17 intact, 10,873 flops | r18 |
| Floorplan and scan targets (our script) | frozen core, pin sides, keep-outs, macro orientation, chains on one clock, layers | 0 misses | r18 |
| Four-state reset simulation | no control output unknown | 23 of 23 known, RTL and final netlist | r18 |
| Functional proof (our script) | final netlist equal to the scan stage | 10,889 registers and every output | r18 |
| RTL against the final netlist | sign-off's rtl check | pass, 7 of 7 items | r18 sign-off |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,911 in the bench at LANES = 4; sign-off's goal reads 2,863.5 from 5,727 at LANES = 2, halved | bench, r18 sign-off goals |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | r18 sign-off goals |
| Cells | planned 78,368 at LANES = 2 (measured at freeze; the requirements estimate 53,000), at most 106,000 synthesized | 77,104 at synthesis, 81,465 final (r16: 83,389) | r18 |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass (lines 99.64%, branches 99.26%, mutants 100% and 100%); the bench also at LANES = 4 (`tb/run_bench.sh --lanes 4`) | r18 sign-off |
| Two blocks on the views | port budgets at SS, TT and FF | 440 pins each, pass | r18 |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, with the outline fixed at the
  RTL freeze), the interface (`doc/interface.rst`), the bit-slice placement
  note (`doc/bitslice.rst`), the integration notes for the chip team
  (`doc/integration.rst`), the release notes (`doc/release_1.0.rst`) and the
  review table (`doc/design_review.rst`, closure findings DR-18 to DR-40),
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
  (r13: 57.80%), on signed-off layouts (r16, r18).
- The self-checking testbench (`tb/`, ten runs at LANES = 2 and 4); coverage
  is part of CI. A watch in each macro model checks that the macro is enabled
  only for a scheduled access (Amravati-BCP specification, Memories). It
  catches the three mutants that survived r12, which changed nothing but macro
  enables. Sign-off's mutants check catches every mutant it draws in r18 and
  in CI.
- The flow's timing agrees with sign-off (DR-18, run r07; r18: setup and
  hold equal to 0.1 ps).
- The flow from synthesis to the GDS (`flow/`) inside the frozen outline, with
  port buffers, clock balancing after the tree and chains reordered by leaf
  from the chain stage's own list, setup and hold repair after the tree and at
  global route, resistance-aware global route, an ECO on the extracted routed
  design that swaps, sizes and buffers and then routes the design again in
  full to zero violations (DR-26 to DR-29, DR-37), a threshold-swap stage
  after fill for clock skew and slew on the final wires (DR-40), the slot
  check after every stage that moves cells, and the hand-off views (`make
  handoff`, committed under `views/` with `rebuilt` entries).
- SIGNOFF PASS from the sign-off command on the layout of r18 (`make
  signoff`, 30 checks; `--release`, 31 checks,
  `runs/reports/r18_release_verdict.txt`), on a build that began from
  earlier runs' databases (see Open).
- Every own check on the layout of r18: the clock script (core_clk skew 37.1
  ps at SS, DR-38, after three attempts), scan flush, functional proof, reset
  simulation, slots, utilization, SLVT share, floorplan, two blocks on the
  views and the layout faults. `signoff/pending` had no rows for r18; it now holds `bcp:rebuilt` (see Open).
- Setup, hold, slew, capacitance, port buffers, port skew and clock-pin slew at
  every corner and mode (run r18).
- The cause of the slow setup repair (DR-25): CRPR on the propagated tree.
- The cause of r14's ECO route failure (DR-37): a stop on a pin without an
  access point, and a second attempt that began from the stopped one's wires.
- The chain list that the clock stage read after an earlier clock stage had
  rewritten it (DR-39). It broke 12 of 17 chains in r17. The clock stage now
  checks the list against the database and stops on a mismatch (seen failing
  on r17's list, `runs/reports/r18_chain_list_check.txt`).
- `make signoff` with our own checks, each shown to fail on a planted bad
  input (`[[fault]]` entries, `make faults` in CI, eight of them, the ECO's
  route check included).
- Sign-off's rtl check on the routed layout (runs r12, r13, r16 and r18).
- The ECO's sizing trim, whose gain the ECO's full route undid, is removed
  (DR-42), and the clock procedures that list the sinks and read their
  arrivals stand in one file, `flow/clock_sinks.tcl` (DR-43); the tree stage
  gives a byte-equal database with it (run r19).
- The hold-buffer counts: the final report counts the database's cells, and
  the ECO's hold-repair message counts about one in 6.6 of the cells it makes
  (DR-44, `scripts/hold_ledger.tcl`, run r19).

Open:

- Release 1.1 (DR-41): a clean build must reproduce the committed views.
  `signoff/pending` holds `bcp:rebuilt`: the committed views are r18's, and
  a clean build's differ. A clean build of main at 12 threads (run r19's
  second build, `c99526f`) gives the next views; a second clean build must
  then give the same databases stage by stage (`scripts/stage_hashes.sh`)
  and pass `rebuilt`. No two clean builds have yet been compared byte for
  byte beyond the tree stage; a second route from one global-route database
  was not run (a route at 8 threads took two hours and 28 GB).
- Hold buffers are 4,360 against about 2,500 (no target in sign-off). 3,353
  of them serve SRAM inputs, whose macros ask a flat 50 ps of hold at every
  corner (DR-36), and BUFx2 is the only repair cell. The delay cell HB4xp67
  cut the tree stage's count from 4,925 to 1,833 on r16's tree (r15,
  `5d9ee41`); it is not routed.
- Margins are thin at three places:
  - FF hold passes by 3.2 ps, on a sample-bank address pin.
  - FF slew passes by 0.8 ps on `u_xbar_rd/_4385_/C` (319.2 ps). The
    threshold-swap stage swapped the net's BUFx24 and did not keep swaps of
    its input drivers.
  - Setup at SS passes by 13.4 ps. The clock swaps cost 5.2 ps of it.
- The figures of this README are r18's, made with the ECO's trim and on
  8 threads. Main's flow has not yet given a final database of its own.
- Why the router found no access point on `u_bmu/u_fifo/entry_q[3][121]` pin
  D in r14's incremental route is not known; the full routes of r16 and r18
  did not stop (DR-37).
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
several hours on the flow's 12 threads, most of it in the two detailed
routes, and needs about 34 GB. On this machine at 8 threads, run r19's clean
build took 3,160 s from synthesis to global route and 7,532 s for the
detailed route, which put a whole build at about six and a half hours; that
is why the flow now runs on 12, where the detailed route took 4,606 s (run
r19's second build). A clean build at 12 threads has not yet been timed to
the end. In r18 (8 threads, a build whose route took 2,753 s) the ECO took
3,750 s, the threshold swaps 383 s, and the final stage, GDS, views and
checks about 30 minutes. Its summary names the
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
| `make -f flow/Makefile repeat NAME=x STAGE=6_2_route` | runs a routing stage (6_2_route, 6_3_eco, 6_4_fill or 6_5_swaps) again from the flow's own input in `build/repeat/x` and compares the two databases (`scripts/repeat_stage.sh`) |
| `bash scripts/stage_hashes.sh` | the digest of each stage's database and of the hand-off views, for comparing two builds |
| `openroad -no_init -no_splash -exit scripts/hold_ledger.tcl` | the hold buffers in each stage's database, from the tree stage to the final one |
| `bash tests/rtl_row/stages.sh` | the rtl check on the floorplan, the scan stage and a stitched copy of one build, and the difference between the first two (about 20 minutes) |
| `bash tests/rtl_row/run.sh` | the one-link case of the rtl check's fault; on r12's build it ends "not reproduced", since synthesis keeps the registers' names (a listed miss) |

Every flow stage saves its database in `build/flow/` and reruns only when the
content of its scripts, settings or sources changes. A change made while a run
is on its way is picked up by the stages that start after it, but the run's
hashes keep the content they first read, so the next run rebuilds from the
first stage that reads the changed file. `build/` is not committed.

The flow's stages, in order: synthesis, floorplan (the frozen outline), grid,
scan flops, bit-slice slots, global placement, scan chains (with their list,
`scan_chains_stitched.txt`), detailed placement, port buffers and repair, clock
trees with balancing and chains reordered by leaf after a check of the list
against the database (`flow/cts.tcl`, `flow/clock_balance.tcl`), setup and
hold repair, global route with resistance-aware layers and setup and hold
repair, detailed route with antenna rounds, extraction of the routed design in
a session of its own (`flow/extract.tcl`), the ECO on it (`flow/eco.tcl`:
clock leaf drivers sized for the TT pin slew, threshold swaps and sizing on the failing paths,
electrical and hold repair, port buffers, then legalization of the changed
cells and a full detailed route from the global route's guides that must end
clean), fill, extraction of the filled design and threshold swaps on it for
clock skew and slew (`flow/route_swaps.tcl`), the final database with
extraction and reports, and the GDS. The slot check runs after each stage that
moves cells, the ECO included.

The hand-off views in `build/handoff/` are the GDS, the LEF abstract, the
netlist, the SPEF, Liberty timing models in functional mode at SS, TT and FF,
the mean clock arrival at each corner and both SDC files. The LEF, Liberty and
arrival files are also committed under `views/`, generated by `make handoff`
(`flow/final.tcl` and `flow/views.tcl`). The interface note (Amravati-BCP
interface, Timing views) says how to time the block with them, and the run
record of the hand-off views compares them with the block.

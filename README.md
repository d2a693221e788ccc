# Amravati-BCP

Amravati-BCP is the reconfigurable baseband coprocessor of a Wi-Fi and LTE
modem: lanes that run radix-2 FFT butterflies, complex multiply-accumulates,
Viterbi branch metrics and add-compare-select with traceback, a
bit-manipulation unit (scrambler, convolutional encoder with puncturing, block
interleaver), address generators and bank crossbars, a configuration manager
that runs chains of 256-bit kernel descriptors, and an AHB-Lite target, around
ten SRAM macros. It is one flat block, `bcp`, in ASAP7 with `core_clk` at
1.0 GHz at SS and `hclk` at 400 MHz, built with LANES = 2. The block is flat,
so sign-off has one level.

## Status: release 1.3, signed off

Release 1.3 mends three faults at the ports and the exit status of
`make signoff` (`doc/release_1.3.rst`, review rows DR-52 to DR-56):

- A core reset shorter than the crossing let the core run an access that the
  `hclk` side answered with ERROR. A request once raised is now answered by
  the core side alone, which refuses it while the core's reset-state flag is
  set.
- Window words staged before a host reset survived it. The first request
  after a host reset now carries `host_fresh`, and the configuration manager
  drops the staged words when it takes it.
- The result stream gave 7 beats in 8 cycles at full rate. A beat that finds
  the FIFO empty now goes straight to the beat register, and 512 words take
  1,024 cycles (release 1.2: 1,170).
- `make signoff` now exits non-zero when an own check misses without a row in
  `signoff/pending` (`scripts/own_verdict.sh`).

Run r24 (`runs/r24_release_run.rst`) laid the design out again. Its first
`make signoff`, in a fresh clone of `2e519da` from an empty build folder,
failed slew on one path-metric net and hold at FF on six bank 2 address pins.
A touch-up stage after the ECO (`flow/touchup.tcl`, commit `5e27c2a`) split
that net and repaired hold; the second `make signoff` then left one endpoint,
bank 2's `addr_in[5]`, at -1.35 ps of hold at FF, because the touch-up's
hold repair had read it on a placement estimate. A hold stage after the
touch-up (`flow/hold_eco.tcl`, commit `00d1d17`, DR-56) times the routed
design on its own extraction and put one delay cell on that pin. These stages
and the ones after them ran in the same build. `make signoff` on `67f358a`,
which holds the views that run wrote, rebuilt no stage and ended
**SIGNOFF PASS bcp: 30 passed** with every own check passing and no row in
`signoff/pending` (`runs/reports/r24_signoff.txt`, `r24_own_checks.txt`).
Release 1.3 is signed off. A second build in a fresh clone from an empty
folder (run r25) rebuilt the same layout, every stage's DEF and SPEF equal,
and also ended SIGNOFF PASS. With the routed-database stages on shared
procedures (`177022f`), run r26 built the stages from the ECO on again, with
the same DEF, SPEF and views, and ended SIGNOFF PASS. No ECO script or patch
was written for the repairs of the RTL: the layout was built again from the
RTL.

**The figures of this README come from run r24** (commits `2e519da` for the
stages up to the ECO, `5e27c2a` for the touch-up, `00d1d17` for the hold
stage and the stages after it, and `make signoff` on `67f358a`) unless a row
names another run. Run r25 reproduced them from an empty folder on
`67f358a`, and run r26 on the flow of `177022f`, which is this checkout's. Release 1.2 (run r23, signed off on `f5f5e1d`) was the
previous signed-off release. `runs/index.rst` holds the table of runs.

![Routed design](doc/images/routed.png)

The routed design of run r24: sample banks and twiddle tables along the north
edge with bank 3 on the east, the configuration memory in the south-west
corner, the survivor memory on the south edge under the lanes, and the AHB,
clock, reset and scan pins on the south edge. The picture is written by
`flow/final.tcl` (`build/flow/reports/routed.png`).

![Placement by unit](doc/images/units.png)

The cells of each unit in the final database of run r23, with the ten SRAM
macros outlined and named. Lane 0 takes the west half and lane 1 the east
half, the path-metric registers form the band across the middle, the read
crossbar sits between the sample banks of both sets, and the bit-manipulation
unit, the configuration manager and the AHB target fill the south half. The
picture is drawn by `flow/unit_picture.py` (`make -f flow/Makefile
units-final`, `build/flow/reports/units_final.png`; `units` draws the
detailed placement).

## Targets and results

| Target | Specification | Result (run r24 unless named) | Source |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | met: WNS +11.0 ps, from bank 0's `rdata[89]` to lane 0's `m1_sum_high[2][13]` (r23: +18.6 ps) | sign-off |
| hclk | 2.5 ns, 75 ps uncertainty | met | sign-off |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | met in both modes: +15.6, +11.7 and **+5.8 ps**; at TT and FF on a scan hop in twiddle table 3 (r23: +21.3, +10.5, +2.5 ps). Before the hold stage bank 2's `addr_in[5]` missed at FF by 1.35 ps | sign-off |
| Flow report against sign-off | within about 10 ps | setup +11.0 ps and FF hold +5.8 ps in both (final summary of the flow) | flow, sign-off |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc, constrained pass; core_clk port registers within 17.1 ps of their mean (FF; 16.3 ps at SS) | sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met: worst slew 305.7 ps at SS and 283.9 ps at FF against 320 ps, worst load 21.58 fF against 23.04 fF, every port buffered. The first sign-off of r24 found 13 pins at up to 353 ps, mended by the touch-up stage | sign-off |
| Clock-pin slew at TT | at most 60 ps | 29.0 ps | sign-off |
| Outline | 1.3:1, 56% utilization at the freeze, fixed since | die 217.728 x 168.480 um (36,682.8 um2, goal 36,683 passes), core 213.408 x 164.160 um; 56.44% of it at synthesis, 60.60% final | sign-off, our script |
| Clock insertion and skew (our script) | 350 ps, 50 ps at SS | met: core_clk 271.0 to 310.8 ps, skew **39.9 ps** at SS; 160.0 to 198.0 ps, 38.0 ps at FF; hclk 84.4 and 3.2 ps at SS. Sign-off's clock checks pass | our script, sign-off |
| Bit-slice slots | within 1 um after detailed placement and every ECO | 3,694 registers in 10 groups, worst 0.675 um after every stage that moves cells | our script |
| SLVT share | at most 35% of cells | 2.36% (1,875 of 79,384) | our script |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | sign-off |
| Global-route overflow | 0 | 0 (26.53% of resources) | flow |
| Router DRC | 0 | 0 after the detailed route, the ECO's full route, the touch-up's route and the hold stage's route | flow |
| Sign-off routing, DRC, LVS | LEF rules, kit deck, connectivity | pass; DRC judged 75 of 374 windows in the sign-off run and 298 distinct windows in it and 37 more seeded draws, none with a judged marker (`runs/reports/r24_drc_windows.txt`) | sign-off |
| Static IR drop | 3% a rail; goal at most 2.7% | **2.135% VDD** (at twiddle table 0), **2.082% VSS** (at twiddle table 2) on the workload (r23: 2.133% and 2.085%) | sign-off, goal |
| Power at TT | workload; goal at most 80.0 mW | **75.08 mW** (r23: 75.09 mW) | sign-off, goal |
| Hold buffers (DR-11) | at most 2,500 (our count since release 1.2) | **2,086**, 2,082 of them HB4xp67: 1,385 reach SRAM inputs, 625 scan hops, 56 ports, 20 functional (r23: 2,123) | our script, flow |
| Scan | 16 + 1 chains, every chain flushed | 17 of 17 intact, 10,876 flops | our script |
| Floorplan and scan targets (our script) | frozen core, pin sides, keep-outs, macro orientation, chains on one clock, layers | 0 misses | our script |
| Four-state reset simulation | no control output unknown | 23 of 23 known, RTL and final netlist | our script |
| Functional proof (our script) | final netlist equal to the scan stage | 10,892 registers and every output | our script |
| RTL against the final netlist | sign-off's rtl check | pass, 7 of 7 items; 11,022 of 11,028 registers proved, 6 compared in 64 random runs of 20,000 cycles; 1,267 of 1,267 macro inputs proved | sign-off |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,911 in the bench at LANES = 4 on the RTL of r24; sign-off's goal reads 2,863.5 from 5,727 at LANES = 2, halved | bench, sign-off goals |
| Unload with `r_out_ready` held high | a beat every cycle | 512 words in 1,024 cycles, 64 in 128, bit-reversed 256 points in 128 (`FIGURE unload*`; release 1.2: 1,170, 146, 146) | sign-off bench |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | sign-off goals |
| Cells | planned 78,368 at LANES = 2 (measured at freeze; the requirements estimate 53,000), at most 106,000 synthesized | 77,245 at synthesis (sign-off's count), 79,384 final (flow) | sign-off, flow |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass (lines 99.64%, branches 99.27%, mutants 30 of 30 and 20 of 20); the bench also at LANES = 4 (`tb/run_bench.sh --lanes 4`) | sign-off |
| Two blocks on the views | port budgets at SS, TT and FF | 440 pins each, pass | our script |
| Hand-off views rebuilt | committed views equal to a clean build's | sign-off's rebuilt check passes (7 of 7 items) on `67f358a`, whose views run r24 wrote | sign-off |

## What is closed and what is open

Closed:

- The port repairs of release 1.3 (DR-52 to DR-54): the crossing at a short
  core reset, the staged words at a host reset and the full-rate unload, each
  with bench cases that fail on the RTL of release 1.2 and pass now at LANES
  = 2 and 4. The bench also checks the wait states of an access refused
  during a core reset and a core reset that cuts an FFT, which catch two
  mutants that sign-off's draw on the new RTL first left alive. Sign-off's
  mutants check then caught 30 of 30 and 20 of 20 in r24.
- An access that the core side took before a core reset and had not
  answered gets ERROR, and a window row write among them may already have
  reached its memory (Amravati-BCP interface, Resets). The bench's
  `test=crossing_reset` meets this in 2 of its 24 row writes cut by a core
  reset, and fails if it meets none; with the core side answering a refused
  request with OKAY it fails (`runs/reports/bench_crossing_reached.txt`).
- `make signoff` fails on an own check that misses without a pending row
  (DR-55, `scripts/own_verdict.sh`, `tests/own_verdict/run.sh` in CI).
- The interface note, the specification and the integration notes state the
  reset, crossing and staging rules, the clock ratios, the register reset
  values and the bmu and unload field limits.
- Release 1.3 is signed off on run r24's layout: `make signoff` on
  `67f358a` ended SIGNOFF PASS, 30 checks passing, with `rebuilt` passing,
  the goals (power 75.08 mW, drop 2.135%, die area and the cycle counts)
  passing, every own check passing and no pending row. The slew misses of
  r24's first sign-off are mended by the touch-up stage, and the FF hold miss
  of its second by the hold stage (DR-56). `signoff run signoff/bcp.toml
  --release` on the same build at `6680bb2` ended SIGNOFF PASS, 31 checks
  passing, the record check 23 of 23 (`runs/reports/r24_release_verdict.txt`).
- A second build from an empty folder (run r25, `runs/r25_second_build.rst`):
  `make signoff` in a fresh clone rebuilt r24's layout with every stage's
  DEF and SPEF and the final netlists and abstract equal to r24's
  (`runs/reports/r25_stage_compare.txt`), and ended SIGNOFF PASS with every
  own check passing (`runs/reports/r25_signoff.txt`). Its first `make
  signoff`, at `00d1d17`, was stopped by the kernel for want of memory in the
  detailed route while r24's sign-off ran beside it; the second, at
  `67f358a`, went on from the saved global route.
- The ECO, the touch-up, the hold stage and the threshold swaps share their
  opening, legalization and route steps (`flow/routed_open.tcl`,
  `flow/route_check.tcl`, `177022f`); the `duplicates` tool lists no pair
  among them. Run r26 (`runs/r26_shared_steps.rst`) ran those stages and
  every later one again with the shared steps, on a copy of r25's build:
  every DEF and SPEF from the ECO on, the final netlists and the views equal
  r24's (`runs/reports/r26_stage_compare.txt`), and `make signoff` ended
  SIGNOFF PASS with every own check passing (`runs/reports/r26_signoff.txt`).
- Release 1.2 (run r23) was signed off too: `make signoff` on `f5f5e1d`
  gave SIGNOFF PASS.
- Macro clock gates (DR-48, DR-49): the four sample banks and the survivor
  memory's write and read ports are clocked through the project's clock gate
  on their registered enables, with `scan_en` as the test enable. Their
  macros' internal power fell from 16.15 to 2.64 mW, as record r22 expected.
  The bench passes at LANES = 2 and 4, with the same cycle counts, and
  sign-off's equiv, gatesim and rtl checks pass on the gated design.
- Hold repair with the kit's delay cell HB4xp67 after the tree, at global
  route and in the ECO (DR-50): 1,490 hold buffers at the tree stage against
  r21's 2,960.
- The specification (`doc/specification.rst`, with the outline fixed at the
  RTL freeze and the macro clock gates of release 1.2), the interface
  (`doc/interface.rst`), the bit-slice placement note (`doc/bitslice.rst`),
  the integration notes for the chip team (`doc/integration.rst`), the
  release notes (`doc/release_1.0.rst` to `doc/release_1.3.rst`) and the
  review table (`doc/design_review.rst`, findings DR-18 to DR-56), with each finding's test or run named.
- The bit-exact reference model (`model/`), its FFT check and the bench cases
  it generates (`tests/cases/`).
- The full-size RTL (`rtl/`), frozen at `118590b`, with the ping-pong
  path-metric file of the requirements since (`0c416b0`): 2 x 64 x 12-bit
  banks, a one-hot read select, the shuffle write and a one-cycle
  add-compare-select loop (DR-17); its write groups clocked by gates of their
  own and the lanes' partial-product compression split between M1 and M2
  since `2ffc537` (DR-33, DR-35); the macro clock gates since `0d6f1d8`;
  the port repairs since `a8ae6e2` and `2e519da`.
- Utilization: 56.44% of the frozen core at synthesis against 56% +- 0.5.
- The self-checking testbench (`tb/`, ten runs at LANES = 2 and 4); coverage
  is part of CI. A watch in each macro model checks that the macro is enabled
  only for a scheduled access (Amravati-BCP specification, Memories).
  Sign-off's mutants check caught every mutant it drew in r24.
- The flow from synthesis to the GDS (`flow/`) inside the frozen outline, with
  port buffers, clock balancing after the tree (macro clock gates placed and
  fed like the macros' own buffers) and chains reordered by leaf from the
  chain stage's own list, setup and hold repair after the tree and at global
  route, resistance-aware global route, an ECO on the extracted routed
  design that swaps, sizes and buffers and then routes the design again in
  full to zero violations (DR-26 to DR-29, DR-37), a touch-up stage that
  splits long nets and repairs hold on the extracted route with only its new
  cells placed and their nets routed, a hold stage that puts delay cells
  where the extraction of the touch-up's route reads less than 5 ps of hold
  (DR-56), a threshold-swap stage
  after fill for clock skew and slew on the final wires (DR-40), the slot
  check after every stage that moves cells, and the hand-off views (`make
  handoff`, committed under `views/` with `rebuilt` entries).
- Every own check on the layout of r24: the clock script (core_clk skew
  39.9 ps at SS against 50 ps), the hold-buffer count, scan flush, functional
  proof, reset simulation, slots, utilization, SLVT share, floorplan, two
  blocks on the views and the layout faults, each shown to fail on a planted
  bad input (`[[fault]]` entries, `make faults` in CI).
- Setup, hold, slew, capacitance, port buffers, port skew and clock-pin slew
  at every corner and mode (run r24).
- The causes found in closure: slow setup repair from CRPR on the propagated
  tree (DR-25); the ECO route's stop on a pin without an access point, with a
  second attempt that began from the stopped one's wires (DR-37); the chain
  list that the clock stage read after an earlier clock stage had rewritten it
  (DR-39); the ECO's sizing trim, whose gain its full route undid, removed
  (DR-42); the clock procedures in one file (DR-43); the hold-buffer counts
  reconciled (DR-44).

Open:

- The layout of r24 was built in one build folder but not in one go: the
  stages up to the ECO come from `make signoff` on `2e519da`, the touch-up
  from `5e27c2a` and the hold stage and later stages from `00d1d17`. Run r25
  rebuilt it in a fresh clone from an empty folder (see Closed).
- Thin margins: setup at SS passes by 11.0 ps (r23: 18.6 ps) and hold at
  FF by 5.8 ps.
- Power left in the macros: the twiddle tables and the configuration memory
  are still clocked on every cycle, 13.46 mW of internal power that gates
  would cut to about 1.05 mW (`runs/reports/r23_power_by_macro.txt`). Their
  wrappers stay ungated because the host unit benches
  (`tb/unit/host_run.sh`, bus and cfg), whose file lists are locked, compile
  them without the clock gate (DR-48).
- Register clock gating beyond the 21 gates of release 1.1 was estimated and
  not built: on run r21's reports, gates on the 2,865 ungated flops that
  have an enable in the RTL would save about 5.7 mW, most of it in the
  configuration manager and the two stream units
  (`runs/reports/r21_flop_gating.txt`).
- The testbench's enable watch on the survivor memory is clocked by the
  macro's gated write clock, so it judges a read enable only on a cycle that
  also writes (DR-51). The watch model is locked, so this weakness stays.
- DRC: on r24's layout the sign-off run and 37 seeded draws of the drc
  check judged 298 distinct windows of the die's 374, none with a judged
  marker (`runs/reports/r24_drc_windows.txt`). The other 76 windows were
  not judged; the draws seldom pick a window over a macro, and 51 of the 76
  lie half or more over one (the 10 um window grid of the report laid over
  the macro outlines of the final DEF).
- Repeatability: the database files of two builds differ. From
  global route on, two runs of one stage write database files that differ in
  a few hundred bytes while their DEF, guides and logs are equal (DR-47), and
  the layout repeats only at the flow's pinned 12 threads (r19).
- Why the router found no access point on `u_bmu/u_fifo/entry_q[3][121]` pin
  D in r14's incremental route is not known; the full routes since have not
  stopped (DR-37).
- `tests/rtl_row/run.sh`, the one-link case that reproduced the rtl check's
  fault, ends "not reproduced" on r12's build: the check passes on the
  scan stage and on the linked copy, and the proof shows both equal
  (`runs/reports/r12_rtl_row.txt`). It stays in as a listed miss.
- Not done for the chip: no fault model or test patterns, and the capture
  cycle in test mode is timed by neither mode; the timing views carry the
  late delay only (`doc/integration.rst`, Known limits and misses).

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
the sign-off command, which compares the committed copies with them. In run
r23, from an empty build folder at the flow's 12 threads, it took 2 h 38 min:
2 h 9 min in the flow's stages from synthesis to the final database (global
placement 642 s, global route 676 s, detailed route 2,237 s, the ECO
2,906 s), 4 min for the views and 24 min for the GDS, the hand-off folder and
the checks. Run r21 took 2 h 21 min for the same steps; in r23 the
bench and a tree stage ran beside its first stages. A detailed route holds 28
to 33 GB, so two builds do not fit side by side in 47 GB. Its summary names
the verdict and each own check that passed or missed; the reports are in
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
| `make -f flow/Makefile repeat NAME=x STAGE=6_2_route` | runs a routing stage (6_2_route, 6_3_eco, 6_3_touchup, 6_3_hold, 6_4_fill or 6_5_swaps) again from the flow's own input in `build/repeat/x` and compares the two databases (`scripts/repeat_stage.sh`) |
| `bash scripts/stage_hashes.sh` | the digest of each stage's output and of the hand-off views, for comparing two builds (`DEF=1` adds each database's DEF digest) |
| `$PYTHON_EXE scripts/drc_windows.py build/signoff/NAME ...` | the windows that sign-off's DRC judged in each named run, with their markers |
| `python3 scripts/power_by_macro.py [build/signoff/NAME]` | each macro's power and enable duty on the workload, the saving that gating its clock would give, and the worst static drop by unit, from a sign-off run's reports |
| `python3 scripts/flop_gating.py build/signoff/NAME` | by unit, the flops that no clock gate reaches and an estimate of the power that gating them would save, from a sign-off run's reports and the final netlist |
| `python3 scripts/hold_buffers.py --def build/flow/final.def` | the hold buffers of a DEF by unit and cell, against at most 2,500 (an own check of `make signoff`) |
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
clean), the touch-up on the ECO's extraction (`flow/touchup.tcl`: a buffer for the far
loads of a net over the slew limit behind a driver of the largest size, hold
repair, only the new cells placed and their nets routed), extraction of the
touch-up's route and the hold stage on it (`flow/hold_eco.tcl`: a delay cell
in front of each endpoint under 5 ps of hold at any corner, only the new
cells placed and their nets routed, and hold checked on a new extraction),
fill, extraction of the filled design and threshold swaps on it for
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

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

## Status: release 1.1, signed off

Release 1.1 (tag `v1.1`, `doc/release_1.1.rst`) is signed off. Run r21
(`runs/r21_release_run.rst`) is its release run: `make signoff` in a fresh
clone of commit `8dd029c`, beside the locked limits, from an empty build
folder, on the flow's 12 threads. It ended **SIGNOFF PASS bcp: 30 passed;
not applicable: frozen, antenna, levels, record**, with `rebuilt` passing
against the views committed in `8dd029c`, and every one of our own checks
passed (`runs/reports/r21_signoff.txt`, `r21_own_checks.txt`).
`signoff run signoff/bcp.toml --release` on the same build ended
**SIGNOFF PASS bcp: 31 passed; not applicable: frozen, antenna, levels**,
the record check among them (`runs/reports/r21_release_verdict.txt`).
Sign-off's DRC judged 219 distinct windows of the die's 374 over the sign-off run and six
further draws (seeds 1 to 6, 75 windows each), and found no marker in the
rules it judges in any of them (`runs/reports/r21_drc_seeds.txt`).

Run r21 repeats run r20, an earlier clean build of the same flow: the
databases to the tree's repair, the final netlist, the scan chain list and
all seven hand-off views are byte-equal, and the flow's repair, route, ECO and
swap lines, its final summary and every sign-off figure are the same
(`runs/reports/r21_stage_hashes.txt`, `r21_flow.txt`). From global route on
the database files differ from run to run: the global-route stage, run twice
on this build, wrote files 625 bytes apart with an equal DEF, equal guides
and an equal log (DR-47, `runs/reports/r21_global_route_repeat.txt`). The
whole `make signoff` took 2 h 21 min on this machine at 12 threads (Using the
repository).

**The figures of this README come from run r21 on commit `8dd029c`** unless a
row names another run. The commits after `8dd029c` change documents, run
records, report excerpts, pictures and four scripts that compare builds and
read reports (`scripts/run_excerpts.sh`, `stage_hashes.sh`, `db_guides.tcl`,
`drc_windows.py`, `power_by_macro.py`), which neither the flow nor `make
signoff` runs, and the placement IR target of `flow/Makefile` (`ir`, which
builds again since `703e178`), which no stage of `make signoff` runs; RTL,
flow stages, constraints, views, sign-off configuration and
`runs/signoff.csv` are those of `8dd029c`.
`runs/index.rst` holds the table of runs.

![Routed design](doc/images/routed.png)

The routed design of run r21: sample banks and twiddle tables along the north
edge with bank 3 on the east, the configuration memory in the south-west
corner, the survivor memory on the south edge under the lanes, and the AHB,
clock, reset and scan pins on the south edge. The picture is written by
`flow/final.tcl` (`build/flow/reports/routed.png`).

![Placement by unit](doc/images/units.png)

The cells of each unit in the final database of run r21, with the ten SRAM
macros outlined and named. Lane 0 takes the west half and lane 1 the east
half, the path-metric registers form the band across the middle, the read
crossbar sits between the sample banks of both sets, and the bit-manipulation
unit, the configuration manager and the AHB target fill the south half. The
picture is drawn by `flow/unit_picture.py` (`make -f flow/Makefile
units-final`, `build/flow/reports/units_final.png`; `units` draws the
detailed placement).

## Targets and results

| Target | Specification | Result (run r21) | Source |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | met: WNS +23.2 ps, from bank 0's read register `u_bank0/rdata[49]` to lane 1's `m1_sum_low[2][9]` | sign-off |
| hclk | 2.5 ns, 75 ps uncertainty | met | sign-off |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | met: +18.7, +15.9 and +3.1 ps; the FF path ends on bank 2's macro pin `wd_in[113]` | sign-off |
| Flow report against sign-off | within about 10 ps | setup +23.2 ps and FF hold +3.1 ps in both (final summary of the flow) | flow, sign-off |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc, constrained pass; core_clk port registers within 22.4 ps of their mean at SS | sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met: worst slew 304.7 ps at SS and 282.5 ps at FF against 320 ps, worst load 20.45 fF against 23.04 fF, every port buffered | sign-off |
| Clock-pin slew at TT | at most 60 ps | 26.1 ps | sign-off |
| Outline | 1.3:1, 56% utilization at the freeze, fixed since | die 217.728 x 168.480 um (36,682.8 um2, goal 36,683 passes), core 213.408 x 164.160 um; 56.36% of it planned, 60.80% final | sign-off, our script |
| Clock insertion and skew (our script) | 350 ps, 50 ps at SS | met: core_clk 273.0 to 316.6 ps, skew **43.6 ps** at SS; 161.9 to 195.0 ps, 33.1 ps at FF; hclk 81.5 and 8.7 ps at SS. Sign-off's clock checks pass, reading 41.0 ps (`runs/reports/r21_clock.txt`) | our script, sign-off |
| Bit-slice slots | within 1 um after detailed placement and every ECO | 3,694 registers in 10 groups, worst 0.675 um after every stage that moves cells | our script |
| SLVT share | at most 35% of cells | 1.90% (1,548 of 81,385); the largest shares are the read crossbar's (5.38%), the path-metric file's (4.38%) and the lanes' (3.85% and 3.45%) (`runs/reports/r21_slvt_by_unit.txt`) | our script |
| Signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | sign-off |
| Global-route overflow | 0 | 0 (26.39% of resources) | flow |
| Router DRC | 0 | 0 after the detailed route (7 iterations) and after the ECO's full route (7 iterations), 0 antenna violations | flow |
| Sign-off routing, DRC, LVS | LEF rules, kit deck, connectivity | pass; DRC judged 75 of 374 windows in the sign-off run and 219 distinct windows over it and seeds 1 to 6, none with a judged marker (`runs/reports/r21_drc_seeds.txt`) | sign-off |
| Static IR drop | 3% a rail | 2.894% VDD (at `u_survivor`), 2.494% VSS (at `u_bank3`) on the workload | sign-off |
| Power at TT | workload | 88.73 mW: macros 67.92, sequential 8.64, clock 6.55, combinational 5.63, leakage 1.42 | sign-off |
| Hold buffers (DR-11) | about 2,500 | **4,291**, counted through the registers' output inverters: 3,306 reach SRAM inputs, 854 scan hops, 66 ports, 65 functional. The SRAM inputs ask 50 ps of hold at every corner (DR-36); repair's messages count fewer than the database holds (DR-44) | flow |
| Scan | 16 + 1 chains, every chain flushed | 17 of 17 intact, 10,873 flops | our script |
| Floorplan and scan targets (our script) | frozen core, pin sides, keep-outs, macro orientation, chains on one clock, layers | 0 misses | our script |
| Four-state reset simulation | no control output unknown | 23 of 23 known, RTL and final netlist | our script |
| Functional proof (our script) | final netlist equal to the scan stage | 10,889 registers and every output | our script |
| RTL against the final netlist | sign-off's rtl check | pass, 7 of 7 items; 11,013 of 11,019 registers proved, 6 compared in 64 random runs of 20,000 cycles | sign-off |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,911 in the bench at LANES = 4 (`runs/reports/r21_bench_lanes4.txt`); sign-off's goal reads 2,863.5 from 5,727 at LANES = 2, halved | bench in run r21's clone, sign-off goals |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | sign-off goals |
| Cells | planned 78,368 at LANES = 2 (measured at freeze; the requirements estimate 53,000), at most 106,000 synthesized | 77,104 at synthesis, 81,385 final | sign-off |
| Bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass (lines 99.64%, branches 99.26%, mutants 100% and 100%); the bench also at LANES = 4 (`tb/run_bench.sh --lanes 4`) | sign-off |
| Two blocks on the views | port budgets at SS, TT and FF | 440 pins each, pass | our script |
| Hand-off views rebuilt | committed views equal to a clean build's | sign-off's rebuilt check passes (7 of 7 items); the seven files are byte-equal to those of run r20 | sign-off, `scripts/stage_hashes.sh` |

## What is closed and what is open

Closed:

- Sign-off of the block from committed files alone: `make signoff` on a
  clean checkout of `8dd029c` gives SIGNOFF PASS with `rebuilt` passing and
  every own check passing (run r21, DR-41). `signoff/pending` has no rows.
- The specification (`doc/specification.rst`, with the outline fixed at the
  RTL freeze), the interface (`doc/interface.rst`), the bit-slice placement
  note (`doc/bitslice.rst`), the integration notes for the chip team
  (`doc/integration.rst`, on run r21), the release notes
  (`doc/release_1.0.rst`, `doc/release_1.1.rst`) and the review table
  (`doc/design_review.rst`, closure findings DR-18 to DR-48), with each
  finding's test or run named.
- The bit-exact reference model (`model/`), its FFT check and the bench cases
  it generates (`tests/cases/`).
- The full-size RTL (`rtl/`), frozen at `118590b`, with the ping-pong
  path-metric file of the requirements since (`0c416b0`): 2 x 64 x 12-bit
  banks, a one-hot read select, the shuffle write and a one-cycle
  add-compare-select loop (DR-17); its write groups clocked by gates of their
  own and the lanes' partial-product compression split between M1 and M2
  since `2ffc537` (DR-33, DR-35).
- Utilization: 56.36% of the frozen core at synthesis against 56% +- 0.5.
- The self-checking testbench (`tb/`, ten runs at LANES = 2 and 4); coverage
  is part of CI. A watch in each macro model checks that the macro is enabled
  only for a scheduled access (Amravati-BCP specification, Memories).
  Sign-off's mutants check catches every mutant it draws in r21 and in CI.
- The flow from synthesis to the GDS (`flow/`) inside the frozen outline, with
  port buffers, clock balancing after the tree and chains reordered by leaf
  from the chain stage's own list, setup and hold repair after the tree and at
  global route, resistance-aware global route, an ECO on the extracted routed
  design that swaps, sizes and buffers and then routes the design again in
  full to zero violations (DR-26 to DR-29, DR-37), a threshold-swap stage
  after fill for clock skew and slew on the final wires (DR-40), the slot
  check after every stage that moves cells, and the hand-off views (`make
  handoff`, committed under `views/` with `rebuilt` entries).
- Repeatability at the flow's pinned 12 threads: two clean builds (r20 and
  r21) give byte-equal databases to the tree's repair, the same final
  netlist, the same seven hand-off views and the same flow and sign-off
  figures (`scripts/stage_hashes.sh`); the global-route stage run twice gives
  an equal DEF, equal guides and an equal log (DR-47).
- Every own check on the layout of r21: the clock script (core_clk skew
  43.6 ps at SS against 50 ps, DR-38), scan flush, functional proof,
  reset simulation, slots, utilization, SLVT share, floorplan, two blocks on
  the views and the layout faults, each shown to fail on a planted bad input
  (`[[fault]]` entries, `make faults` in CI).
- Setup, hold, slew, capacitance, port buffers, port skew and clock-pin slew
  at every corner and mode (run r21).
- The causes found in closure: slow setup repair from CRPR on the propagated
  tree (DR-25); the ECO route's stop on a pin without an access point, with a
  second attempt that began from the stopped one's wires (DR-37); the chain
  list that the clock stage read after an earlier clock stage had rewritten it
  (DR-39, seen failing on r17's list,
  `runs/reports/r18_chain_list_check.txt`); the ECO's sizing trim, whose
  gain its full route undid, removed (DR-42); the clock procedures in one file
  (DR-43); the hold-buffer counts reconciled (DR-44).
- Sign-off's rtl check on the routed layout (runs r12, r13, r16, r18, r20
  and r21).

Open:

- Hold buffers: 4,291 against about 2,500 planned (sign-off sets no target).
  3,306 of them serve SRAM inputs, whose macros ask a flat 50 ps of hold at
  every corner (DR-36), and BUFx2 is the only repair cell. The delay cell
  HB4xp67 cut the tree stage's count from 4,925 to 1,833 on r16's tree (r15,
  `5d9ee41`); it has not been routed.
- Thin margins:
  - FF hold passes by 3.1 ps, on bank 2's macro write-data pin `wd_in[113]`.
  - Static IR drop on VDD is 2.894% against 3%, at the survivor memory.
- Power: the macros draw 67.92 of the 88.73 mW at TT: 37.0 mW that the
  specification's limits assign them, and 30.92 mW from their views, whose
  internal power is charged on every clock edge whatever the enable (2.69 mW
  a macro, the configuration memory's included, enabled in 0.11% of cycles).
  Gating each macro clock by its enable is expected to save about 25.9 mW
  (`runs/r22_power_analysis.rst`, read from run r21's reports). The RTL for
  it is on branch `macrogate` (`f002c27`, DR-48) and is not merged: on the
  branch the bench passes at 2 and 4 lanes, coverage and mutants pass and
  synthesis adds 11 clock gates, but the flow's clock stage detaches each
  macro clock pin by its input registers and stops on a gated pin, and the
  host unit benches (`tb/unit/host_run.sh`, bus and cfg) no longer build,
  because their locked file lists lack the clock gate. The branch's own
  testbench watch on the survivor memory, clocked by its write clock, then
  sees read enables only on write cycles. The flow's placement estimate
  (`make -f flow/Makefile ir`) did not serve as a judge of the change: on
  main's placement it reads 57.7% of VDD drop with 2,636 pins annotated from
  the workload, against sign-off's 2.894%, and on the branch its reading of
  the workload dump stops (`stoll`).
- DRC: 155 of the die's 374 windows were judged in none of the seven draws
  of run r21; 91 of them lie at least half over a macro, which DRC takes as
  its LEF pins. The draws favour windows with logic, so more seeds would add
  few new windows. No other deck run judges the rest.
- Repeatability at the byte level: from global route on, two runs of one
  stage write databases that differ in a few hundred bytes while their DEF,
  their global-route guides and their logs are equal (DR-47,
  `runs/reports/r21_global_route_repeat.txt`), and a SPEF carries the time it
  was written. So runs r20 and r21 were compared by their logs, their report
  excerpts, the final netlist and the hand-off views, all equal, and not by
  the databases of the routing stages; r20's databases were not kept. The
  chain stage writes a different database at 8 threads than at 12 (r19), so
  the layout repeats only at the flow's pinned 12 threads.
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
r21, from an empty build folder at the flow's 12 threads, it took 2 h 21 min:
1 h 59 min from synthesis to the GDS (global route 625 s, detailed route
2,291 s, the ECO 2,644 s), 3 min for the views and 18.5 min for the checks.
In runs r19 and r20 the same stages took about twice as long (detailed
route 4,606 s) on the machine of those runs; the cause of the difference was
not measured. A detailed route holds 28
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
| `make -f flow/Makefile repeat NAME=x STAGE=6_2_route` | runs a routing stage (6_2_route, 6_3_eco, 6_4_fill or 6_5_swaps) again from the flow's own input in `build/repeat/x` and compares the two databases (`scripts/repeat_stage.sh`) |
| `bash scripts/stage_hashes.sh` | the digest of each stage's output and of the hand-off views, for comparing two builds (`DEF=1` adds each database's DEF digest) |
| `$PYTHON_EXE scripts/drc_windows.py build/signoff/NAME ...` | the windows that sign-off's DRC judged in each named run, with their markers |
| `python3 scripts/power_by_macro.py [build/signoff/NAME]` | each macro's power and enable duty on the workload, the saving that gating its clock would give, and the worst static drop by unit, from a sign-off run's reports |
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

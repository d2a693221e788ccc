r21: the release run
====================

Run r21 is the release run of release 1.1. It builds the block from a clean
checkout with ``make signoff`` alone, as a new user would, and judges it. The
commit is ``8dd029c``, whose views and recorded figures come from run r20, an
earlier clean build of the same flow.

What was run
------------

- A fresh clone of the repository at ``8dd029c``, beside the locked limits,
  with ``build/`` a link to an empty folder. Nothing was copied into it from
  another build; the build folders of runs r19 and r20 were gone with the
  machine they ran on.
- ``make signoff`` in that clone, in one go, from 22:11:18 to 00:31:56 UTC
  (2 h 21 min), with the flow's 12 threads (``flow/config.mk``). It ran the
  flow from synthesis to the GDS, the hand-off views, ``signoff run
  signoff/bcp.toml --record -j 10`` and our own checks, and ended with exit
  code 0. While it ran, the machine also ran ``.ci/run`` on a clone of main
  (``b6637be``, 738 s, passed), the global-route stage a second time (below),
  and, from the GDS on, sign-off's DRC with ``--seed 1``.
- ``git status`` in the clone after the run: clean. The ``--record`` run
  wrote ``runs/signoff.csv`` with the same figures that ``8dd029c`` holds,
  and ``make handoff`` wrote views equal to the committed ones.
- ``DEF=1 bash scripts/stage_hashes.sh`` on the finished build
  (``reports/r21_stage_hashes.txt``), compared with run r20's
  (``reports/r20_stage_hashes.txt``).
- The global-route stage run a second time on this build, from its own
  tree-repair database, by hand in ``build/repeat/gr_b`` with the flow's
  settings (``reports/r21_global_route_repeat.txt``).
- ``signoff run signoff/bcp.toml --release -j 10 --out
  build/signoff/bcp-release`` on the same build
  (``reports/r21_release_verdict.txt``).
- ``signoff run signoff/bcp.toml --only drc --seed N -j 4 --out
  build/signoff/drc-seedN`` for N = 1 to 6 on the same build, one after
  another, and ``scripts/drc_windows.py`` on their folders and on the
  sign-off run's (``reports/r21_drc_seeds.txt``).
- ``bash tb/run_bench.sh --lanes 4`` in the same clone
  (``reports/r21_bench_lanes4.txt``).
- ``scripts/run_excerpts.sh r21`` wrote ``reports/r21_signoff.txt``,
  ``reports/r21_own_checks.txt`` and ``reports/r21_flow.txt``. The clock
  script's report, the SLVT share by unit and the items of the slack,
  electrical, clocks, ir, power and rtl checks are in
  ``reports/r21_clock.txt``, ``reports/r21_slvt_by_unit.txt`` and
  ``reports/r21_signoff_items.txt``, each with the command that cut it.

Verdict
-------

``make signoff``: **SIGNOFF PASS bcp: 30 passed; not applicable: frozen,
antenna, levels, record.** ``rebuilt`` passed with 7 of 7 items: the views
that the run built equal those committed in ``8dd029c``. The record check is
not applicable in a ``--record`` run, which writes the figures. Every own check
passed: clock tree, floorplan, functional proof, layout faults (9 of 9),
reset simulation on the final netlist and on the RTL, scan flush, slots, SLVT
share, two blocks on the built views, and utilization
(``reports/r21_own_checks.txt``). The checks took 18.5 min.

``--release`` on the same build: **SIGNOFF PASS bcp: 31 passed; not applicable: frozen, antenna, levels** (898 s). The record check passed with 20 of 20 items: the figures of
this build are those that ``runs/signoff.csv`` holds. With ``--release``
nothing may be open, and nothing was.

Repeatability
-------------

Run r21 gives the same block as run r20. Compared file by file:

- The synthesized netlist and every database up to the tree's repair
  (``5_2_cts_repair.odb``) have the same digest in both runs, as do the final
  netlist, the scan chain list and all seven hand-off views (LEF, three
  Liberty files, three arrival files).
- The databases from global route on have other digests than r20's. The
  global-route stage, run a second time on this build from the same input,
  wrote a file of the same size whose bytes differ in 625 places, in 16
  runs; its DEF (253,490 lines), its guides (785,588 on 81,255 nets) and its
  log, lines with times or memory left out, are equal to the flow's. So the
  database file of that stage does not repeat byte for byte, while what it
  holds does. Which field the differing bytes belong to was not found.
- r20's SPEF digests were taken with the file's ``*DATE`` line, which holds
  the time of writing, so no two runs could have matched them.
  ``scripts/stage_hashes.sh`` now leaves that line out, and with ``DEF=1``
  prints the digest of each database's DEF beside the file's.
- The flow's lines are equal to r20's apart from stage times
  (``reports/r21_flow.txt`` against ``reports/r20_flow.txt``): the repair
  lines of the tree stage and of global route, global route's wire length
  (769,030 um), the detailed route's violations after each iteration (17,747,
  2,104, 1,210, 22, 2, 2, 0), every step of the ECO, its route (17,749 to 0
  in 7 iterations), the threshold-swap stage (2 clock swaps, skew 52.2 to
  45.8 ps on its own measure) and the final summary.
- Sign-off's verdict lines, notes and figures are equal to r20's apart from
  the times (``reports/r21_signoff.txt``), and so are the last lines of
  every own check, apart from times.

r20's databases are not kept, so the routing stages of the two runs were not
compared by DEF. The equal views, netlist and figures are the comparison.

Figures
-------

All from this run; each equals run r20's.

- Setup at SS +23.2 ps, from ``u_bank0/rdata[49]`` to lane 1's
  ``m1_sum_low[2][9]``. Hold +18.7 ps at SS, +15.9 ps at TT and +3.1 ps at
  FF; the FF path runs from ``u_bank2/wdata_q[113]`` to the macro's
  ``wd_in[113]``. Shift mode: setup +789.5 ps at SS, hold as in functional
  mode.
- Worst slew 304.7 ps at SS (``u_xbar_wr/aux_q[67]`` D) and 282.5 ps at FF
  (``u_cfg/_5022_/B``), against 320 ps. Worst load 20.45 fF at FF against
  23.04 fF. Clock-pin slew at TT 26.1 ps. Sign-off's clock_skew 41.0 ps, and
  core_clk port skew 22.4 ps at SS over 295 port registers.
- Our clock script: core_clk 273.0 to 316.6 ps of insertion and 43.6 ps of
  skew at SS, 161.9 to 195.0 ps and 33.1 ps at FF; hclk 72.8 to 81.5 ps and
  8.7 ps at SS, 43.0 to 49.9 ps and 6.9 ps at FF.
- Power 88.73 mW at TT on the workload: macros 67.92, sequential 8.64, clock
  6.55, combinational 5.63 and leakage 1.42 mW (internal 43.33, switching
  6.99).
- Static IR drop: VDD 2.894% (20.3 mV) at ``u_survivor``, VSS 2.494%
  (17.5 mV) at ``u_bank3``.
- Wire 626,825 um and 828,781 vias on M2 to M7. 81,385 placed cells, 77,104
  at synthesis, 10,900.8 um2 of cells; utilization 56.36% planned and 60.80%
  final. SLVT 1.90%, 1,548 cells.
- 4,291 hold buffers: 3,306 on SRAM inputs, 854 on scan-in hops, 66 on input
  ports and 65 on functional paths.
- Global route: 0 overflow, 26.39% of resources. Router: 0 violations after
  the detailed route and after the ECO's route, 0 antenna violations.
- Slots: worst 0.675 um over 3,694 registers in 10 groups. Scan: 17 of 17
  chains flushed, 10,873 flops.
- rtl check: 11,013 of 11,019 registers' next states proved, the other 6
  compared in 64 random runs of 20,000 cycles.
- Bench at LANES = 4: 10 of 10 cases pass, FFT of 2,048 points in 2,911
  cycles, trellis step 4.0 cycles.

Times of the flow at 12 threads (``reports/r21_flow.txt``): synthesis 62 s,
global placement 413 s, tree 130 s and its repair 179 s, global route 625 s,
detailed route 2,291 s, the ECO 2,644 s, fill and extraction 48 s, threshold
swaps 303 s, final stage 225 s, views 203 s. Runs r19 and r20 took 4,606 s
for the same detailed route and 5,123 s for the ECO on the machine of those
runs; the cause of the difference was not measured.

DRC windows
-----------

Each draw judged 75 of the die's 374 windows, took 640 to 690 s at
``-j 4`` and passed with no marker in the rules that sign-off judges
(``drc_violations`` 0). The markers in rules that stock blocks break too, which
sign-off does not judge, numbered 40,702 in the sign-off run's draw and
40,785 to 44,174 in the others, in 14 to 17 such rules.

``scripts/drc_windows.py`` places each window on the grid of 22 by 17 equal
tiles by the centres of its small shapes; every window placed with at least
93.7% of them in its tile, widened by 0.7 um
(``reports/r21_drc_seeds.txt``). The seven draws judged 219 distinct
windows: 64 once, 62 twice, 54 three times, 24 four times, 11 five times and
4 six times. The 155 windows that no draw judged include 91 that lie at least
half over a macro, which DRC takes as its LEF pins; the draws favour windows
with logic, so further seeds would add few new windows.

The script was fed a copy of the seed-1 folder with one window's layout
removed, and a folder that does not exist; it failed on both (exit 1,
``reports/r21_drc_windows_check.txt``). Two earlier versions of the script
were tried on these folders and not kept: one counted shapes inside the tile
without the margin and could not place a window over a macro (43% of its
shapes); one placed windows by the bounding boxes of their layers and put two
windows a tile off, since a stray cell far from the window carries many
layers.

Open after this run
-------------------

Nothing that sign-off judges is open, and ``signoff/pending`` has no rows.
These stay open and are listed in the README: hold buffers (4,291 against
about 2,500), the thin FF hold (+3.1 ps) and VDD IR (2.894%) margins, the
macros' share of power, the windows that no DRC run has judged, the database
files that do not repeat byte for byte from global route on (DR-47), the
router's stop in r14 (DR-37) and the rtl row case that ends "not
reproduced".

r20: the candidate build, run to the end
=========================================

Run r20 finishes the second build of run r19, a clean build of main's flow
at 12 threads, and judges it. Its views are the ones that release 1.1 is to
carry, committed in ``8dd029c``. A second clean build of that commit, the
release run, must reproduce them.

What was run
------------

- The build: run r19's second build folder, made from an empty folder on
  ``c99526f`` at 12 threads and stopped after the route's extraction.
  ``make -f flow/Makefile final gds`` and ``make -f flow/Makefile handoff``
  resumed it, from a checkout of ``8b1c971``. Between those two commits no
  flow input changed: the flow scripts, settings, RTL, constraints and slot
  check are the same. The stage hashes therefore kept their content, and
  the flow began at the ECO, the first stage without a saved database.
- ``make refresh-views`` copied the built LEF, Liberty and arrival files
  over those of run r18 under ``views/``. The row ``bcp:rebuilt`` was taken
  off ``signoff/pending``.
- ``bash scripts/signoff_checks.sh`` on that build ran the checks of
  ``make signoff``: ``signoff run signoff/bcp.toml --record -j 10``, our own
  checks beside it, and then the layout faults. It wrote
  ``runs/signoff.csv``.
- ``scripts/stage_hashes.sh`` printed the digest of each stage's output and
  of the views (``reports/r20_stage_hashes.txt``).
  ``scripts/run_excerpts.sh`` wrote the excerpts ``reports/r20_signoff.txt``,
  ``reports/r20_own_checks.txt`` and ``reports/r20_flow.txt``.

The build was made in two parts, as the r19 record says. Its stages up to the
route's extraction are r19's, and the rest are this run's, on the same
folder. Neither part read a database from another build.

Verdict
-------

**SIGNOFF PASS bcp: 30 passed; not applicable: frozen, antenna, levels,
record.** The record check is not applicable because the run wrote the
figures. ``rebuilt`` passes here only because the views were just copied
from this build. The release run is the test of whether a clean build
reproduces them. Every own check passed: clock tree, floorplan, functional
proof, layout faults, reset simulation on the final netlist and on the RTL,
scan flush, slots, SLVT share, two blocks on the built views, and
utilization (``reports/r20_own_checks.txt``). The checks took 39 min.

Figures
-------

The figures come from sign-off's report and our own checks on this build.
The clean 8-thread build of ``eeec885`` is given in brackets, from the
report of that build.

- Setup at SS +23.2 ps (+24.4), on ``u_bank0/rdata[49]`` to lane 1's
  ``m1_sum_low[2][9]``. Hold +18.7 ps at SS, +15.9 ps at TT and +3.1 ps at
  FF (+3.2). The FF hold path is ``u_bank2/wdata_q[113]`` to the macro's
  ``wd_in[113]``.
- Worst slew 304.7 ps at SS and 282.5 ps at FF, against 320 ps. Worst load
  20.45 fF, against 23.04 fF. Clock-pin slew at TT is 26.1 ps. Sign-off's
  clock_skew reads 41.0 ps, and core_clk port skew 22.4 ps at SS.
- Our clock script: core_clk 317 ps of insertion and 44 ps of skew at SS,
  and 195 and 33 ps at FF. hclk: 81 and 9 ps at SS.
- Power 88.73 mW at TT on the workload (88.75). Macros 67.9, sequential
  8.6, clock 6.5, combinational 5.6 and leakage 1.4 mW.
- Static IR drop: VDD 2.894% (2.894%), at ``u_survivor``, and VSS 2.494%,
  at ``u_bank3``.
- Wire 626,825 um (627,127). 81,385 placed cells (81,452), and 60.80% final
  utilization (60.81%). SLVT share 1.90%, 1,548 cells.
- 4,291 hold buffers (4,360). 3,306 of them are on SRAM inputs, 854 on
  scan-in hops, 66 on input ports and 65 on functional paths.
- Slots: worst 0.675 um. Scan: 17 of 17 chains flushed, 10,873 flops.

The flow took the following times (``reports/r20_flow.txt``):

- Synthesis to global route: 3,504 s (r19).
- Detailed route: 4,606 s (r19).
- ECO: 5,123 s, most of it in its full route. That route went
  from 17,749 violations to 0 in 7 iterations.
- Fill and extraction: 112 s.
- Threshold-swap stage: 646 s.
- Final stage: 418 s.
- Views: 466 s.

A whole ``make signoff`` at 12 threads is therefore about 14,900 s of flow,
plus about 40 minutes of checks: roughly 4 h 50 min on this machine with
nothing else running.

The ECO began at -12.3 ps of setup at SS and -94.3 ps of hold at SS, with
179 slew violations. It made 1,424 threshold swaps in two rounds and reached
+25.0 ps. It repaired hold to its 12 ps margin and relegalized 1,374 cells.
The threshold-swap stage swapped 2 clock buffers to SLVT. That took skew
from 52.2 to 45.8 ps on its own measure, with derates, and it made no slew
swap.

The new views against r18's
---------------------------

A line-by-line comparison of the numbers in each Liberty file of r18 with
this run's gives 514 to 526 numbers outside 1% in each file, out of 6,658.
It is our own comparison, not sign-off's, and it is only approximate. The
LEF is unchanged. The largest relative change is in values near zero, for
example a constraint value of -0.708 ns in r18 against -0.230 ns here at SS.
This is why the views had to be refreshed: r18's were made on databases of
earlier runs.

Open after this run
-------------------

- The release run: ``make signoff`` from a clean checkout of ``8dd029c``
  with an empty build folder. Its stage digests are to be compared with
  ``reports/r20_stage_hashes.txt``.
- Sign-off's DRC judged 75 of 374 windows in this run. The other seeds are
  run on the release build.

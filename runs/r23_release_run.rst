r23: macro clock gates, the release run of release 1.2
======================================================

Run r23 builds release 1.2 from a clean checkout with ``make signoff`` alone
and judges it. The release cuts power where record r22 found it: each
macro's view charges its internal power on every clock edge whatever its
enable, so the sample banks and the survivor memory are now clocked through
gates on their registered enables. Hold repair may also use the kit's delay
cell HB4xp67.

Expected before the run
-----------------------

Each figure that a change was expected to move, with the expectation written
before the run and its source.

.. list-table::
   :header-rows: 1

   * - Change
     - Figure
     - Expected
     - Source of the expectation
   * - Gates on the four sample banks
     - macro internal power
     - -8.85 mW (10.77 to 1.93 mW)
     - r21's macro power scaled by each bank's enable duty (0.169 to
       0.189), ``runs/reports/r21_power_by_macro.txt``
   * - Gates on the survivor memory's write and read clocks
     - macro internal power
     - -4.68 mW (5.38 to 0.70 mW)
     - the same, duties 0.195 and 0.067
   * - Both, with the macros' fixed ``macro_mw``
     - power_mw at TT
     - about 75.2 mW (88.73 mW in r21), under the goal of 80.0 mW
     - the sum of the two rows above
   * - Both
     - static drop
     - under 2.7% on each rail: the survivor memory (VDD, 20.26 mV in r21)
       and bank 3 (VSS, 17.46 mV) were the worst sites, and both draw less;
       the next VDD site, twiddle table 0, read 15.38 mV (2.20%)
     - r21's drop by unit, same report
   * - HB4xp67 for hold repair
     - hold buffers
     - well under r21's 4,291; run r15 mended r14's tree-stage endpoints
       with 1,833 delay cells where BUFx2 took 4,925
     - ``runs/r15_hold_cells.rst``

What was run
------------

- A fresh clone of the repository at ``e8b7f94``, beside the locked limits,
  with ``build/`` a link to an empty folder. Nothing was copied into it from
  another build.
- ``make signoff`` in that clone, in one go, from 04:01:48 to 06:39:29 UTC
  (2 h 38 min), with the flow's 12 threads. It ran the flow from synthesis
  to the GDS, the hand-off views, ``signoff run signoff/bcp.toml --record
  -j 10`` and our own checks. While its first stages ran, the machine also
  ran the bench at LANES = 4 and a tree stage on the working copy, which
  slowed global placement (642 s against r21's 413 s).
- ``make refresh-views`` in the clone, then commit ``f5f5e1d``: the Liberty
  views and arrival files that the run built, the figures that its
  ``--record`` run wrote into ``runs/signoff.csv``, and the pending row of
  the hold-buffer count removed. The LEF abstract was unchanged. RTL, flow,
  constraints and sign-off configuration of ``f5f5e1d`` are those of
  ``e8b7f94``.
- ``make signoff`` again in the same clone, checked out at ``f5f5e1d``, on
  the same build: make found every stage up to date, since no input of any
  stage had changed, rebuilt the hand-off folder and ran the sign-off
  command and our own checks (06:42:35 to 07:05:16 UTC, 23 min).
- ``signoff run signoff/bcp.toml --release -j 10 --out
  build/signoff/bcp-release`` on the same build at ``f5f5e1d``, from
  07:04 to 07:20 UTC (``reports/r23_release_verdict.txt``).
- ``bash tb/run_bench.sh --lanes 4`` in the same clone
  (``reports/r23_bench_lanes4.txt``).
- ``signoff run signoff/bcp.toml --only drc --seed N -j 4 --out
  build/signoff/drc-seedN`` for N = 1 and 2 on the same build, side by
  side, and ``scripts/drc_windows.py`` on their folders and the sign-off
  run's (``reports/r23_drc_seeds.txt``). Each draw passed with no marker in
  the rules that sign-off judges; the three draws judged 161 distinct
  windows of 374, 54 of them in more than one draw.
- ``.ci/run`` on a fresh clone of ``4798e1e`` with an empty ``HOME``:
  ``ci: 8 passed, 0 failed`` in 16 min.
- ``scripts/run_excerpts.sh r23`` wrote ``reports/r23_signoff.txt``,
  ``reports/r23_own_checks.txt`` and ``reports/r23_flow.txt`` from the second
  ``make signoff``; the first run's verdict lines are in
  ``reports/r23_first_signoff.txt``. ``scripts/power_by_macro.py`` wrote
  ``reports/r23_power_by_macro.txt``, and ``scripts/pin_map.tcl`` on the
  grid databases of r21 and r23 gave equal output
  (``reports/r23_pin_map_check.txt``).

Verdict
-------

First ``make signoff`` (``reports/r23_first_signoff.txt``): **SIGNOFF FAIL
bcp: 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels,
record**, and every own check passed. ``rebuilt`` passed 1 of its 7 items:
the six Liberty and arrival files that the run built differ from release
1.1's, as they must, since the macro clocks and the layout changed; the LEF
abstract was equal. Every other check passed, the goals among them (5 of 5
items: power, drop, die area and the two cycle counts).

Second ``make signoff``, on ``f5f5e1d``: **SIGNOFF PASS bcp: 30 passed; not
applicable: frozen, antenna, levels, record.** ``rebuilt`` passed with 7 of 7
items. Every own check passed: clock tree, floorplan, functional proof, hold
buffers, layout faults (10 of 10), reset simulation on the final netlist and
on the RTL, scan flush, slots, SLVT share, two blocks on the built views and
utilization (``reports/r23_own_checks.txt``). Its ``--record`` run wrote the
same ``runs/signoff.csv`` as the first, and ``git status`` in the clone was
clean afterwards.

``--release`` on the same build: **SIGNOFF PASS bcp: 31 passed; not
applicable: frozen, antenna, levels**. The record check passed with 20 of 20
items: the build's figures are those that ``runs/signoff.csv`` of
``f5f5e1d`` holds. With ``--release`` nothing may be open, and nothing was.

The bench at LANES = 4 passed its 10 cases with the FFT of 2,048 points in
2,911 cycles and the trellis step in 4.0, as in r21.

Before and after
----------------

Run r21 is release 1.1's release run; both columns are sign-off's figures
unless the row names our script or the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.1)
     - r23 (release 1.2)
   * - Power at TT, workload
     - 88.73 mW
     - 75.09 mW (goal at most 80.0)
   * - of it macros
     - 67.92 mW
     - 54.41 mW
   * - sequential
     - 8.64 mW
     - 8.64 mW
   * - clock
     - 6.55 mW
     - 6.57 mW
   * - combinational
     - 5.63 mW
     - 5.47 mW
   * - leakage
     - 1.42 mW
     - 1.41 mW
   * - internal and switching
     - 43.33 and 6.99 mW
     - 29.76 and 6.92 mW
   * - Static drop, VDD
     - 2.894% (20.3 mV at ``u_survivor``)
     - 2.133% (14.9 mV at ``u_twiddle0``)
   * - Static drop, VSS
     - 2.494% (17.5 mV at ``u_bank3``)
     - 2.085% (14.6 mV at ``u_twiddle2``)
   * - Hold buffers (our count)
     - 4,291, all BUFx2
     - 2,123, 2,118 of them HB4xp67
   * - of them on SRAM inputs, scan hops, ports, functional (flow)
     - 3,306, 854, 66, 65
     - 1,348, 585, 48, 142
   * - Setup at SS
     - +23.2 ps
     - +18.6 ps
   * - Hold at SS, TT, FF
     - +18.7, +15.9, +3.1 ps
     - +21.3, +10.5, +2.5 ps
   * - core_clk insertion and skew at SS (our script)
     - 273.0 to 316.6 ps, 43.6 ps
     - 274.8 to 321.2 ps, 46.4 ps
   * - core_clk skew at FF (our script)
     - 33.1 ps
     - 41.7 ps
   * - clock_skew (sign-off) and core_clk port skew
     - 41.0 and 22.4 ps
     - 46.1 and 20.6 ps
   * - Worst slew, load, clock-pin slew at TT
     - 304.7 ps, 20.45 fF, 26.1 ps
     - 297.9 ps, 22.64 fF, 27.4 ps
   * - Cells at synthesis and final
     - 77,104 and 81,385
     - 77,110 and 79,285
   * - Utilization, synthesis and final
     - 56.36%, 60.80%
     - 56.37%, 60.54%
   * - SLVT share (our script)
     - 1.90%
     - 2.03%
   * - Wire and vias
     - 626,825 um, 828,781
     - 623,585 um, 818,866
   * - FFT of 2,048 points, trellis step (LANES = 2)
     - 5,727 and 8 cycles
     - 5,727 and 8 cycles

The report lines behind the table are in ``reports/r23_signoff_items.txt``
(slack, electrical, clocks, ir, power and rtl items),
``reports/r23_signoff.txt`` (figures), ``reports/r23_clock.txt``,
``reports/r23_hold_buffers.txt``, ``reports/r23_flow.txt`` (final summary)
and ``reports/r23_power_by_macro.txt``, and for r21 in the files of the same
names with ``r21_``.

Clock
-----

The gated macro pins sit inside the register window. On the final database
our clock script (``reports/r23_clock.txt``) reads core_clk 274.8 to
321.2 ps of insertion and 46.4 ps of skew at SS, 162.4 to 204.1 ps and
41.7 ps at FF, against 350 and 50 ps (r21: 273.0 to 316.6 ps, 43.6 ps; FF
33.1 ps). The latest sinks are path-metric registers at SS and read-crossbar
registers at FF, and the earliest are twiddle table 2's read registers. The
gated pins arrive at 284.1 to 299.3 ps at SS, the ungated ones at 275.2 to
292.2 ps. Sign-off's own measure reads 46.1 ps (r21: 41.0 ps), and its
clocks check passes.

The gate's size came from the first global route of the gated design,
which ran on the working copy before this run (with the RTL's ICGx2, not
kept). There the gated bank pins were the latest sinks at 337.0 to
339.3 ps, and our clock script read 53.1 ps of skew. Swapped in that
database, bank 0's gate took 88 ps at SS from the branch to the pin as
ICGx2, 70 ps as ICGx3, 63 ps as ICGx4 and 61 ps as ICGx5, where an ungated
pin's BUFx8 took 57 ps. The balancer now swaps each macro's gate to ICGx4
(DR-49). Our clock script read 55.3 ps at the tree stage on placement
estimates and 51.3 ps at global route, where r21's read 57.0 and 49.4 ps.
The threshold-swap stage swapped one clock buffer to SLVT (skew 47.0 to
46.4 ps on its own measure).

Power and drop
--------------

The gated macros draw what record r22 expected (``reports/r23_power_by_macro.txt``):

.. code-block:: text

   u_bank0/u_macro   fakeram_256x128   0.456  ...  clk gated, clocked in 0.1686 of cycles
   u_bank2/u_macro   fakeram_256x128   0.512  ...  clk gated, clocked in 0.1892 of cycles
   u_survivor/u_macro fakeregfile_128x64 0.703 ... rclk gated, clocked in 0.0669 of cycles;
                                                   wclk gated, clocked in 0.1945 of cycles
   u_twiddle0/u_macro fakeram_256x64    2.693  ...  clk by ce_in 0.0974  -> 0.262

The five gated macros' internal power fell from 16.15 to 2.64 mW, where
10.77 to 1.93 and 5.38 to 0.70 mW had been expected. Total power fell by
13.64 mW to 75.09 mW: the macros by 13.51 mW, and the other groups by
0.13 mW together (combinational, which holds the hold buffers, by 0.16 mW).
The six new gates draw 1.4 to 3.5 uW each, 17.7 uW in all
(``power/instances.tsv``). In the workload's activity, taken by sign-off from
a gate-level run of the final netlist, bank 0's gate output toggles at
3.37e8 per second where its clock input toggles at 2e9, in step with its
enable's duty of 0.169.

The worst drop moved from the survivor memory to twiddle table 0 on VDD and
from bank 3 to twiddle table 2 on VSS, which are now the largest ungated
loads on the north band. The survivor memory's worst drop fell from 20.26 to
9.36 mV and bank 3's VSS drop from 17.46 to 13.46 mV. The grid was not
changed: the goal of 2.7% was met without straps near the macros or a denser
mesh, so that measure was not taken.

``scripts/power_by_macro.py`` now takes a clock pin that toggles in fewer
cycles than ``core_clk`` as gated already, so that its estimate for the
twiddle tables and the configuration memory (13.46 mW of internal power to
about 1.05 mW, a further 12.41 mW) does not count the gated macros twice; on
r21's reports its output is unchanged.

Register clock gating
---------------------

Register clock gating beyond the 21 gates of release 1.1 (lanes, path-metric
file and its write groups, traceback, BMU) was estimated and not built.
``scripts/flop_gating.py`` on run r21's sign-off reports and final netlist
(``reports/r21_flop_gating.txt``) finds 5,110 of the 10,889 flops behind no
gate. If each were clocked only in the cycles in which its output changes,
with its share of the leaf buffer, the saving would be about 10.1 mW. That
figure is an upper bound, since part of a flop's internal power follows its
data. The 2,865 of those flops that have an enable in the RTL, where the
enable could drive a gate in place of the hold mux, would save about 5.7 mW,
most of it in the configuration manager (1.8 mW), the output stream (1.2 mW)
and the input stream (0.4 mW). The goal of 80.0 mW was met without it, and
new gates in the configuration manager would change the RTL's timing and
hold picture ahead of a release, so it stays a measure for a later release.

Open after this run
-------------------

Nothing that sign-off judges is open, and ``signoff/pending`` has no rows.
The goals of release 1.2 are met, each with its first measure: power and drop
by the macro clock gates, the hold-buffer count by the delay cell. These stay
open and are listed in the README:

- FF hold passes by 2.5 ps and SS setup by 18.6 ps (r21: 3.1 and 23.2 ps).
  The FF path is a scan hop, ``u_bank0/wdata_q[65]`` to
  ``u_agu/rd_row[26]`` SI.
- The twiddle tables and the configuration memory are ungated (DR-48), and
  register clock gating beyond release 1.1's gates was estimated only.
- The bench's watch on the survivor memory sees read enables only on write
  cycles (DR-51).
- DRC judged 161 of the die's 374 windows over three draws; the rest were
  not judged.
- This layout was built once. The second ``make signoff`` ran no flow stage,
  so it shows that ``f5f5e1d`` adds no input to any stage, not that the
  build repeats; runs r20 and r21 showed that at 12 threads for release
  1.1's flow.

r24: crossing, row staging and result stream repairs, the release run of release 1.3
=====================================================================================

Run r24 lays out and signs off release 1.3, in one build folder of a fresh
clone, over three ``make signoff`` runs with two flow stages added between
them. The release mends three faults that show at the
ports and the exit status of ``make signoff``:

- A core reset shorter than the crossing let the core take and run an access
  that the hclk side then answered with ERROR. A request once raised is now
  answered by the core side alone, which refuses it while the core's
  reset-state flag is set, and the hclk side gives the core-reset ERROR only
  to an access that has not raised its request.
- Window words staged before a host reset survived it, so a host that
  restarted its row after the reset got ERROR on word 0. The first request
  after a host reset now carries ``host_fresh``, and the configuration
  manager drops the staged words when it takes it.
- The result stream gave 7 beats in 8 cycles at full rate, because the AGU's
  credit counts free FIFO entries only and one beat always sat in the FIFO
  for a cycle. A push into an empty FIFO now fills the beat register directly
  when that is free or being taken.
- ``make signoff`` exited 0 when an own check missed. Its verdict now also
  fails on an own check that misses without a row in ``signoff/pending``.

The first mend of the result stream, a FIFO of 16 entries (``a8ae6e2``),
was dropped before layout: its synthesis gave 79,601 cells and 56.73% of the
frozen core against our check's 56% +- 0.5 (first synthesis of this run's
clone, stopped there).

Expected before the run
-----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Figure
     - Expected
     - Source of the expectation
   * - Beat register filled from a push, crossing refusal, ``host_fresh``
     - cells and utilization at synthesis
     - 77,255 cells, 56.44% (r23: 77,110, 56.37%)
     - measured at this run's synthesis, before the rest ran
   * - The same
     - setup at SS, hold at FF
     - within about 10 ps of r23's +18.6 and +2.5 ps. No changed path is
       near the critical ones: the beat register's new input is push data
       behind the read crossbar's registers, and the crossing's core side
       gains one flag in the logic of four flops
     - r23's paths (``reports/r23_signoff_items.txt``), and the spread
       between the last two layouts (setup +23.2 ps in r21, +18.6 ps in r23)
   * - The same
     - power at TT
     - within 0.5 mW of r23's 75.09 mW. Beats that bypass the FIFO write
       no entry, so the output stream draws a little less in the workload
     - r23's power by group
   * - The same
     - hold buffers, IR drop
     - near r23's 2,123, 2.133% and 2.085%
     - no change to macros, clocks or grid
   * - The same
     - FFT of 2,048 points, trellis step
     - unchanged: 5,727 and 8 cycles at LANES = 2, 2,911 and 4 at LANES = 4
     - the bench on the RTL of this run

What was run
------------

- A fresh clone of the repository at ``2e519da``, beside the locked limits,
  with ``build/`` a link to an empty folder, and ``make signoff`` in it with
  the flow's 12 threads, from 16:48 to 19:26 UTC. The clone of ``a8ae6e2``
  (the 16-entry FIFO) started before it was stopped after synthesis. While
  the first stages ran, the bench and sign-off's function checks ran beside
  them on the working copy.
- That run ended SIGNOFF FAIL with 27 checks passing. ``rebuilt`` failed, as
  it must with a new layout. ``slack`` and ``electrical`` failed on the final
  database (below).
- The touch-up stage (``flow/touchup.tcl``, commit ``5e27c2a``) was then
  added between the ECO and fill, and ``make -f flow/Makefile handoff`` in
  the same clone, pulled to ``5e27c2a``, ran the extraction of the ECO's
  route, the touch-up (1,960 s), fill, the threshold swaps, the final stage,
  the views and the GDS. Every earlier stage was up to date. Two attempts of
  the touch-up stopped before any edit: the first on a command name, the
  second with EST-0104 in repair_design after ``remove_fillers``, which is
  why the stage runs ahead of fill.
- ``.ci/run`` on a fresh clone of ``7c2790c`` with an empty ``HOME``:
  ``ci: 9 passed, 0 failed`` in 18 min.
- ``make refresh-views``, the views committed in ``0932766`` with the pending
  rows of the FF hold miss, and ``make signoff`` on ``0932766`` in the same
  clone, which rebuilt no stage (the second ``make signoff``, SIGNOFF OPEN).
- The hold stage (``flow/hold_eco.tcl``, commit ``00d1d17``) was then added
  between the touch-up and fill. ``make -f flow/Makefile 6_3_hold.odb`` and
  ``make -f flow/Makefile handoff`` in the same clone ran the extraction of
  the touch-up's route (39 s), the hold stage (2,147 s), fill, the threshold
  swaps, the final stage, the views and the GDS. Every earlier stage was up
  to date.
- ``make refresh-views``, the views committed in ``67f358a`` with the pending
  rows removed, and ``make signoff`` on ``67f358a`` in the same clone, from
  23:50 to 00:12 UTC, which rebuilt no stage (the third ``make signoff``,
  SIGNOFF PASS).

The layout of this run was therefore not built in one go from an empty
folder: the stages up to the ECO come from the first ``make signoff`` on
``2e519da``, the touch-up from the flow of ``5e27c2a`` and the hold stage
and the stages after it from ``00d1d17``. The RTL, constraints and the
scripts of every earlier stage are the same in all three.

First make signoff
------------------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/FF: 13 pins over; worst u_pm_file/_6068_/B 0.353 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.002258 ns (at least 0), u_bank2/addr_q[5]$_DFF_P_/QN to
         u_bank2/u_macro/addr_in[5]; 6 of 23042 endpoints miss, by 0.004344 ns in all

The 13 pins are loads of one 33-pin path-metric net, ``u_pm_file/net5985``,
behind a BUFx24 that the ECO's electrical repair had placed on estimates. The
net runs from x = 4 to 78 um along the path-metric band, and the loads over
the limit are the 13 farthest from the driver. The ECO had left FF hold at
+12.0 ps on estimates, and its full route took six bank 2 address pins below
zero.

Touch-up
--------

The stage reads the extraction of the ECO's route. It found the same 13
slew violations and FF hold at -2.3 ps, gave the net one BUFx12f for its 13
far loads (0 slew violations after), and hold repair with the delay cell to
an 8 ps margin inserted 83 buffers (FF hold +8.0 ps on estimates). It placed
the 84 new cells with every other cell locked, routed their 168 nets again,
and the route ended with 0 violations. repair_design, tried first, mended
nothing: it judges each net by its placement estimate.

After fill, the threshold swaps and the final extraction, the flow's final
report read setup +10.4 ps at SS and hold -1.4 ps at FF, on one endpoint:

.. code-block:: text

   Startpoint: u_bank2/addr_q[5]$_DFF_P_
     45.81  202.11 ^ u_bank2/addr_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     22.24  224.35 v u_bank2/_0942_/Y (INVx1_ASAP7_75t_L)
     53.23  180.24 ^ u_bank2/u_macro_gate/u_icg/GCLK (ICGx4_ASAP7_75t_L)
     50.00  226.31   library hold time
             -1.35   slack (VIOLATED)

The path has no hold buffer. The slew violations are gone.

Hold stage
----------

The cause of the miss was found by running the touch-up's steps again on
its input in a scratch session and reporting the endpoint before and after
its hold repair. Before the repair the endpoint read -2.26 ps at FF on the
ECO's extraction, as it did in the repair's first line. After it the same
path read +15.47 ps with no cell added: the net from ``addr_q[5]`` QN (to
the inverter ahead of the SRAM pin and to a lane's scan input) had left the
extraction and was read on the resizer's placement estimate, 16.02 fF
against 8.84 fF, which slowed the flop's output by 14 ps. Reading the SPEF
again in that session gave -2.26 ps once more. The repair thus took the
endpoint for mended while the wires were unchanged.

The hold stage reads a new extraction of the touch-up's routed design and
puts the kit's delay cell HB4xp67 in front of each endpoint under 5 ps of
hold at any corner, where setup allows, then places and routes only the new
cells (``reports/r24_flow.txt``, "hold on the extraction"):

.. code-block:: text

   hold ECO on the extraction, ff: setup WNS 202.4 ps, hold WNS -1.4 ps
   hold ECO: 1 endpoints under 5.0 ps of hold on the extraction
   hold ECO: u_bank2/u_macro/addr_in[5] at -1.35 ps of hold and 750.1 ps of setup, delay cell u_bank2/hold6749
   hold ECO: 2 nets routed again: u_bank2/addr_q\[5\], u_bank2/hold_net6732
   [INFO DRT-0199]   Number of violations = 0.
   hold ECO after the route, on the extraction, ss: setup WNS 15.9 ps, hold WNS 17.7 ps
   hold ECO after the route, on the extraction, ff: setup WNS 202.2 ps, hold WNS 8.1 ps

(The log prints the two slack figures with all their digits; they are cut
to one decimal here.) The threshold swaps after fill then moved five clock
buffers to SLVT, which took core_clk skew at SS from 51.4 to 41.9 ps on the
flow's derated figure and FF hold from +8.1 to +5.8 ps. The flow's final
report read setup +11.0 ps at SS and hold +5.8 ps at FF, which sign-off
read too.

Verdict
-------

``make signoff`` on ``67f358a`` (``reports/r24_signoff.txt``): **SIGNOFF
PASS bcp: 30 passed; not applicable: frozen, antenna, levels, record.**
``rebuilt`` passed 7 of 7 items, slack 42 of 42, electrical 13 of 13, the
goals 5 of 5 (power 75.08 mW, drop 2.135%, die area, FFT and trellis
cycles), and mutants caught 30 of 30 and 20 of 20. Every own check passed
(``reports/r24_own_checks.txt``), the layout faults among them, and
``signoff/pending`` holds no row. The flow's figures are in
``reports/r24_flow.txt``.

``signoff run signoff/bcp.toml --release -j 10`` then ran on this build at
``6680bb2``, whose changes since ``67f358a`` are documents and the bench's
count of writes cut by a core reset, with its own ``--out``
(``reports/r24_release_verdict.txt``): **SIGNOFF PASS bcp: 31 passed; not
applicable: frozen, antenna, levels.** The record check passed 23 of 23
items, and the figures it printed equal those of ``make signoff``.

The second ``make signoff``, on ``0932766`` before the hold stage, ended
SIGNOFF OPEN bcp: 29 passed; open: slack, with hold at FF at -1.35 ps on
one endpoint in both modes and every own check passing
(``reports/r24_second_signoff.txt``, ``r24_second_own_checks.txt``,
``r24_second_flow.txt``). The first run's failing items are in
``reports/r24_first_signoff.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (release 1.2)
     - r24
   * - Setup at SS
     - +18.6 ps
     - +11.0 ps (bank 0's ``rdata[89]`` to lane 0's ``m1_sum_high[2][13]``)
   * - Hold at SS, TT, FF
     - +21.3, +10.5, +2.5 ps
     - +15.6, +11.7, +5.8 ps (FF and TT: a scan hop in twiddle table 3)
   * - Power at TT
     - 75.09 mW
     - 75.08 mW
   * - Static drop, VDD and VSS
     - 2.133%, 2.085%
     - 2.135%, 2.082%
   * - Hold buffers (our count)
     - 2,123
     - 2,086 (1,385 on SRAM inputs, 625 scan hops, 56 ports, 20 functional)
   * - core_clk skew at SS and FF (our script)
     - 46.4, 41.7 ps
     - 39.9, 38.0 ps
   * - Worst slew, load, clock-pin slew at TT
     - 297.9 ps, 22.64 fF, 27.4 ps
     - 305.7 ps, 21.58 fF, 29.0 ps
   * - Cells at synthesis and final
     - 77,110 and 79,285
     - 77,245 and 79,384
   * - Utilization, synthesis and final
     - 56.37%, 60.54%
     - 56.44%, 60.60%
   * - Wire
     - 623,585 um
     - 629,510 um
   * - Unload of 512 words at full rate
     - 1,170 cycles
     - 1,024 cycles

Setup at SS fell by 7.6 ps and power and drop stayed within 0.01 mW and
0.003 points of r23, as expected. The setup path is not one that the changes
touched. FF hold missed the expectation until the hold stage, and then
passed with 3.3 ps more than r23.

Not run or not checked
----------------------

- DRC: besides the sign-off run's 75 windows, ``signoff run
  signoff/bcp.toml --only drc --seed N`` for N = 1 to 37, each with its own
  ``--out``, on the final database, judged 298 distinct windows of 374 in
  all, none with a judged marker (``reports/r24_drc_windows.txt``). Seeds 13
  to 37 added 46 windows. The other 76 windows were not judged; 51 of them
  lie half or more over a macro, where the draws seldom fall.
- This layout was not built in one go here. Run r25
  (``r25_second_build.rst``) built it again from an empty folder, with every
  stage's DEF and SPEF equal to this run's.
- The hold stage's legalize and route steps repeated those of the touch-up
  and the ECO. Run r26 (``r26_shared_steps.rst``) moved them into shared
  procedures and rebuilt the stages from the ECO on, with every DEF and SPEF
  equal to this run's.

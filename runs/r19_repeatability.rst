r19: repeatability from a clean build folder, and the next views
=================================================================

Run r19 asks whether the flow gives the same databases twice from committed
files alone, which the hand-off views need: sign-off's ``rebuilt`` check
compares the views committed under ``views/`` with the views that the run
under judgement builds. The views on main come from run r18, which began from
synthesis and placement databases of earlier runs (r14's stages), and a
clean build of ``eeec885`` with ``make signoff`` at 8 threads failed
``rebuilt``: every committed Liberty file had 370 to 404 entries outside 1%
(SS ``core_clk`` to an output, cell_rise 288.0 ps committed against 294.8 ps
built). That build's figures are those that its report gave; its build
folder was not kept, and none of its databases was read here.

It has two builds, each from an empty build folder:

- the first, on ``96da50e`` at 8 threads, ran to the detailed route and was
  stopped there, when the route's time (7,532 s) showed that a whole build
  at 8 threads would take about six and a half hours on this machine;
- the second, on ``c99526f`` at 12 threads, is the build whose views the
  release is to carry. It was started at 16:15 and was still running when
  this record was written (see Status).

What changed in the flow before the run
---------------------------------------

- ``96da50e``: one copy of the procedures that list the clock sinks and
  read their arrivals, ``flow/clock_sinks.tcl``, sourced by the balancer
  (``flow/clock_balance.tcl``) and by the threshold-swap stage
  (``flow/route_swaps.tcl``). The balancer kept the last arrival that its
  path iterator gave for a sink; the shared procedure keeps the latest. The
  ECO's sizing trim (``flow/clock_trim.tcl``) is removed: in r18 its gain
  did not survive the ECO's full route (DR-40), and the threshold-swap stage
  does the clock work on the final wires. ``scripts/repeat_stage.sh`` (make
  target ``repeat``) runs a routing stage again from the flow's own input in
  a folder of its own and compares the two databases byte for byte and by
  their DEF.
- ``c99526f``: the flow runs on 12 threads, pinned in ``flow/config.mk``;
  the top Makefile no longer passes 8 to the hand-off.

Our clock script (``scripts/clock_tree.tcl``) is a check on the flow's
result and keeps its own measurement; it does not source the flow's copy.

First build, 8 threads
----------------------

Stage times, the global route's figures and the router's counts are in
``reports/r19_route_t8.txt``, the digests of the stage databases in
``reports/r19_stage_hashes_t8.txt`` (``scripts/stage_hashes.sh``).

.. list-table::
   :header-rows: 1

   * - Figure
     - clean build of ``eeec885`` (from its report)
     - r19, first build (``96da50e``)
     - r18
   * - synthesized cells
     - 77,104
     - 77,104
     - 77,104
   * - tree-stage hold buffers
     - 2,960
     - 2,960 (1,423 endpoints)
     - 2,960
   * - global route
     - 769,030 um, 43 hold buffers
     - 769,030 um, 43 hold buffers
     - 769.0 mm, 43 hold buffers
   * - detailed route, violations after each iteration
     - 17,841, 2,127, 1,153, 95, 11, 8, 8, 0
     - 17,841, 2,127, 1,153, 95, 11, 8, 8, 0; 0 antenna violations
     - 17,545, 2,132, 1,260, 50, 5, 5, 0
   * - detailed route, time
     - 5,394 s
     - 7,532 s (router 7,063 s elapsed for 12 h 27 min of CPU; peak
       28.2 GB)
     - 2,753 s

The tree stage was run twice on the first build's repaired placement: by the
flow, with the shared procedures, and in a folder of its own with the flow
scripts of ``eeec885``. Both wrote the same database, DEF and chain list,
byte for byte (``reports/r19_cts_twice.txt``). So the shared procedures
change nothing in the tree, and the tree stage repeats from one placement.

The detailed route of the first build gave the same violation count after
each of its eight iterations as the clean build of ``eeec885``. The two ran
at different times from build folders that were empty at their start, on
scripts that give the same tree (above) and differ otherwise only in files
that the stages after the route read. Equal counts at every iteration are what
a repeating router gives; they are not a byte comparison, since the other
build's databases were not kept. r18's route differs from the first
iteration on. r18's global-route database came from placement databases that
an earlier run had written, which were not kept either, so where its
input first differed from a clean build's is not known.

``scripts/repeat_stage.sh compare`` was tried on an equal pair (the tree
stage twice: exit 0), an unequal pair (the tree stage against its repair:
exit 1, 12,414 DEF lines differ) and a missing file (exit 2)
(``reports/r19_repeat_compare_check.txt``). Its stage mode, which runs a
routing stage again, was not run.

What was not done: a second detailed route from the first build's
global-route database. A route at 8 threads held 28 GB and
took two hours, and the machine holds one at a time. The byte comparison of
every stage, the route and the ECO's full route among them, is made between
the second build and the release build instead: ``scripts/stage_hashes.sh``
prints each stage's digest, and the second build's digests are to be
committed with its views.

Hold buffers
------------

Run r18's record left a difference open: the final report counted 4,360 hold
buffers, and the repair messages summed to 3,159 (2,960 at the tree stage, 43
at global route and 156 in the ECO). ``scripts/hold_ledger.tcl`` counts the
cells named as hold buffers (``hold<n>``) in each stage's database, and the
ECO of main was run on the first build's route and extraction up to the end
of its hold repair, with a count after it (``reports/r19_hold_ledger.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - repair's message
     - cells in the database
   * - tree stage repair
     - 2,960
     - 2,960
   * - global route
     - 43
     - 3,003 (+43)
   * - detailed route
     -
     - 3,003
   * - ECO hold repair (12 ps margin, 1,337 endpoints)
     - 199
     - 4,314 (+1,311)

The messages of the tree stage and of global route agree with the database.
The ECO's does not: its repair table reads 199 buffers and +0.5% of area,
and 1,311 BUFx2 cells (0.0875 um2 each, 115 um2) are 0.54% of the design's
21,190 um2, where 199 would be 0.08%. So the ECO's hold repair adds about
6.6 cells for each buffer that its message counts. In r18 the same
difference is 4,360 - 3,003 = 1,357 cells in the ECO against 156 in its
message. The final report's count is the database's and stands; the sum of
messages was not a count. Why the resizer's message counts fewer cells in
the ECO than it makes was not traced into the resizer. The count itself is
not cut in this run.

Second build, 12 threads
------------------------

The second build gave the same netlist and the same global placement as the
first, byte for byte, and the same figures at the tree stage (2,960 hold
buffers) and at global route (769,030 um, 43 hold buffers). Its databases
differ from the chain stage on. The DEF of detailed placement is still equal,
and the DEF after port buffers and repair differs in the orientation of two
cells of ``u_traceback`` (an inverter and a scan flop, flipped about the
vertical axis), which then carries into every later stage. The two builds' inputs differ
only in the thread count, and short reruns settle which stage follows it
(``reports/r19_thread_count.txt``):

- the chain stage, run three times on the same global placement, wrote the
  same database twice at 12 threads and another one at 8, equal to each
  build's own. Its chain list is the same at both counts, so the difference
  lies in what the database holds beyond the chains and the DEF of the next
  stage;
- the repair stage, run at 12 and at 8 threads on the second build's
  detailed placement, wrote the same database at both counts, equal to the
  second build's. The flipped cells come from its input.

So each of these stages repeats at a fixed thread count, and the chain stage's
database follows the count. Global
route took 1,543 s beside a CI run (1,182 s at 8 threads alone).

The second build's detailed route took 4,606 s (7,532 s at 8 threads), with
17,747, 2,104, 1,210, 22, 2, 2 and 0 violations and no antenna violation, and
a peak of 31.7 GB (``reports/r19_route_t12.txt``; digests to the route's
extraction in ``reports/r19_stage_hashes_t12.txt``). Global route and the
route together took 6,149 s at 12 threads against 8,714 s at 8.

Status
------

The second build's ECO had started when this record was written, and the
build was stopped there, so it has no final database and no views.
Its stages up to the route's extraction are saved in its build folder. Next:

- run the second build's ECO, fill, swaps, final stage and views, and commit
  its views and its stage digests;
- build that commit again from an empty build folder with ``make signoff``
  at 12 threads, and compare the digests stage by stage. That is the byte
  comparison of the route, the ECO's full route and the later stages that
  this run did not make.

``signoff/pending`` holds ``bcp:rebuilt`` until a clean build reproduces the
committed views.

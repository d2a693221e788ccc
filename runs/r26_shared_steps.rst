r26: the routed-database stages on shared procedures
=====================================================

The ECO, the touch-up, the hold stage and the threshold swaps after fill
repeated each other's code: the hold stage's legalization and route those of
the touch-up, its route's second attempt that of the ECO, and their opening
lines (load, extraction, SDC, routing layers) one another. Commit
``177022f`` moves that code into ``flow/routed_open.tcl``, which each of the
four stages sources first, and into procedures in ``flow/route_check.tcl``.
Run r26 builds the layout again from the ECO on with these scripts.

Expected before the run
-----------------------

Every stage's DEF and SPEF equal to r24's and r25's. Each stage runs the
same commands in the same order, except that the ECO, the touch-up and the
hold stage now set the routing layers after the extraction and the SDC are
read instead of before; the routing layers play no part in reading either.
The messages of the touch-up's and the hold stage's route change, and the
second-attempt warnings now share the ECO's message numbers (FLW 110 and
112).

What was run
------------

- A copy of run r25's build folder (``67f358a``), linked from a fresh clone
  at ``177022f``, then ``make signoff`` from 05:58 UTC at the flow's pinned
  12 threads. The stages up to the detailed route and its extraction were up
  to date by their content hashes and were not run; the ECO and every stage
  after it ran again, since their scripts changed. Seeded drc draws on r24's
  build ran beside it at the lowest scheduling priority.
- The ECO took 2,949 s, the touch-up 1,890 s, the hold stage 2,065 s, and
  fill, the swaps, the final stage and the views 1,010 s together. The
  sign-off command ended at 08:23 and ``make signoff`` at 08:26 UTC with
  **SIGNOFF PASS bcp: 30 passed; not applicable: frozen, antenna, levels,
  record**, ``rebuilt`` passing 7 of 7 items against the committed views,
  every own check passing and no pending row (``reports/r26_signoff.txt``,
  ``r26_own_checks.txt``, ``r26_flow.txt``). The figures that it wrote to
  ``runs/signoff.csv`` equal the committed ones, so that file did not
  change. The stage times in ``r26_flow.txt`` before the ECO's are r25's,
  copied with its folder.

Result
------

Every output of the stages that ran equals r24's: the DEF and SPEF of the
ECO, the touch-up and the hold stage, fill's extraction, the final DEF,
SPEF, netlists and abstract, the scan-chain list and the seven hand-off
views (``reports/r26_stage_compare.txt``). Each stage's own summary lines
equal r25's, apart from the wording of the hold stage's two route messages.
The flow's final summary reads setup +11.0 ps at SS and hold +5.8 ps at FF,
and the sign-off figures equal r24's.

So the layout of release 1.3 is what the shared procedures build, and r24's
figures stand for it. After the change the ``duplicates`` tool lists no pair
among these four stages.

Not run or not checked
----------------------

- The stages before the ECO were not run again: their scripts are unchanged,
  and their outputs are r25's, equal to r24's.
- The GDS was not compared: its header carries the time it was written.

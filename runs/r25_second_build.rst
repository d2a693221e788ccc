r25: a second build of release 1.3 from an empty folder
=========================================================

Run r25 builds the layout of release 1.3 again, in a fresh clone with
``build/`` a link to an empty folder, to show that the committed files
rebuild run r24's layout with ``make signoff`` alone, and that the flow
repeats at its pinned 12 threads.

Expected before the run
-----------------------

Every stage's DEF and SPEF equal to r24's, since the scripts of every stage
are the same and the flow repeats at a fixed thread count (r19, DR-47). The
database files may differ in a few hundred bytes from global route on
(DR-47).

What was run
------------

- ``make signoff`` in a fresh clone at ``00d1d17``, from 23:05 UTC. It ran
  beside r24's hold stage and then r24's last ``make signoff``. At 23:54 the
  kernel stopped its detailed route for want of memory (the route held
  28 GB when r24's sign-off ran beside it; the route's process had been
  marked as the first to stop), and ``make signoff`` ended with the flow
  stopped.
- ``make signoff`` again in the same clone, pulled to ``67f358a``, which
  changes only the views, the pending list and documents, from 00:15 UTC.
  The stages up to global route were up to date, and the run went on from
  the detailed route, and ended at 03:51 UTC with **SIGNOFF PASS bcp: 30
  passed; not applicable: frozen, antenna, levels, record**, every own check
  passing and no pending row (``reports/r25_signoff.txt``,
  ``r25_own_checks.txt``, ``r25_flow.txt``). The figures it wrote to
  ``runs/signoff.csv`` equal r24's, so that file is left as r24 wrote it.

Result
------

Every stage output compared equals r24's: the synthesized netlist, the DEF
of each stage that writes one from the floorplan to the hold stage, the
SPEF of each extraction, and the final DEF, SPEF, netlists, abstract and
scan-chain list (``reports/r25_stage_compare.txt``). The flow's final
summary reads setup +11.0 ps at SS and hold +5.8 ps at FF, as r24's does.
The database of the threshold-swap stage differs from r24's byte for byte,
while the final DEF written from it is equal (DR-47).

So the committed files rebuild r24's layout from an empty folder, and r24's
figures stand for both builds.

Not run or not checked
----------------------

- The database files of the stages before the swaps were not compared byte
  for byte, only their DEF or SPEF.
- The GDS was not compared: its header carries the time it was written.

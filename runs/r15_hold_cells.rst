r15: hold repair with the kit's delay cell, to global route
===========================================================

The flow of run r14 with one change (``5d9ee41``, off main, in its history
through the merge ``f1d1aa0``): hold repair after the tree, at global route
and in the ECO may use the kit's delay cell HB4xp67, which the flow's dont-use
list otherwise keeps out with the other xp cells (``hold_cells`` in ``flow/budgets.tcl``, DR-36). Synthesis, placement
and the clock tree are r14's: the build folder took r14's databases up to the
tree stage, and make, which compares content, ran from the repair after the
tree on, 8 threads.

Cause of the buffers
--------------------

``scripts/hold_causes.tcl`` on r14's tree database, before any hold repair,
with the budgets that hold repair reads (5 ps margin):

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints under 5 ps
     - SRAM inputs
     - scan-in pins
     - input ports
     - functional
   * - SS
     - 364
     - 273
     - 85
     - 0
     - 6
   * - FF
     - 1,595
     - 1,242
     - 285
     - 0
     - 68

The functional ones run from the path-metric file and the traceback into the
survivor memory's registers. The worst path at FF
(``reports/r14_hold_sram_path_ff.txt``) runs from bank 0's write-data register
through the register's QN inverter to ``wd_in[64]``: the macro's clock pin
arrives 49.1 ps after the register's (225.6 against 176.5 ps, through the
balancer's driver for late leaves and the macro's own driver), and the
macro's Liberty asks 50 ps of hold at every corner. The slack is -44.3 ps.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (BUFx2)
     - r15 (HB4xp67)
   * - endpoints under the margin at the stage's hold repair
     - 1,595 (WNS -44.3 ps, TNS -25.7 ns)
     - the same
   * - hold buffers inserted
     - 4,925
     - 1,833, all HB4xp67
   * - of them reaching SRAM inputs (through buffers and inverters)
     - 4,504
     - 1,540
   * - area change of the repair
     - +1.7%
     - +0.9%
   * - design area after the stage
     - 21,318 um2
     - 21,146 um2
   * - worst hold slack after the stage (placement estimates)
     - +2.03 ps
     - +4.88 ps
   * - stage time
     - 281 s
     - 282 s

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - overflow
     - 0 (26.53% of resources)
     - 0 (26.37%)
   * - wire
     - 771.7 mm
     - 768.4 mm
   * - setup at SS before repair
     - -26.7 ps, 228 endpoints
     - -25.6 ps, 249 endpoints
   * - setup at the stage's end
     - 0.0 ps
     - 0.0 ps (+1.6 ps after repair with CRPR off)
   * - hold buffers added
     - 40
     - 30
   * - design area
     - 21,327 um2
     - 21,161 um2
   * - stage time
     - 957 s
     - 1,040 s

Detailed route
--------------

The detailed route of r15 started while r14's ECO was routing. The two
routers together left under 3 GB of the machine's 47 GB, and r15's router,
which a watchdog was set to stop first, was stopped 12.5 minutes into its first
iteration. It was not started again, because r14's ECO route took the time
that was left. Whether the delay cell routes clean in this design, and what
the ECO and sign-off make of it, is therefore not known, and the change stays
off main.

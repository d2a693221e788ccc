r10: closing run with the ping-pong path-metric file
====================================================

``make signoff`` in the worktree beside the locked limits, so that the lock
check is judged, from an empty build folder on 8 threads. The RTL is that of
commit ``0c416b0`` (the ping-pong path-metric file with enable writes), and
every flow stage ran the scripts of commit ``72f690d``; ``flow/``, ``rtl/`` and
``constraints/`` are the same at the commit named in the README. Four
corrections went in while the run was on its way, each before its stage
started, and the stages after it were run again:

- the path-metric file's per-group clock gates gave 420 ps of insertion at the
  tree stage, and the run was started again from synthesis with enable
  writes (``0c416b0``);
- port buffers with dont_touch stopped hold repair at the ports (RSZ-3009),
  so they are kept by setup repair without buffer removal (``1fc9404``);
- hold repair reads the budgets with reference pins (``a5ba55e``);
- setup repair after the tree had made fewer than 400 moves in 25 minutes, so
  the run was started again from the repair after the tree with setup left to
  the global-route stage (``7ec228a``), and the ECO became threshold swaps
  (``70def3c``). Sign-off's lvs then found eight router patch wires missing
  from the GDS, which the ECO's extraction had dropped, and the run was taken
  again from the ECO with the swaps written onto a fresh copy of the routed
  database (``72f690d``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 75
     - 83,238 cells (16,740 buffers, inverters and ties)
   * - floorplan, grid, scan flops, slots
     - 110
     - the frozen outline, 57.8% planned; 3,458 slotted registers
   * - global placement
     - 737
     - WNS -32.3 ps (placement parasitics)
   * - scan chains, detailed placement, port buffers, repair
     - 144
     - 138 input and 119 output buffers; WNS 0 (placement parasitics)
   * - clock trees, balancing, chains by leaf
     - 152
     - 54 delay buffers; SS skew 62.1 ps, insertion 349.8 ps (estimate);
       1,702 hops between leaves
   * - hold repair after the tree
     - 450
     - 5,421 hold buffers on 1,524 endpoints
   * - global route and repair
     - 1,505
     - overflow 0 (27.1%); setup -314.6 to -139.2 ps on global-route
       parasitics (3,092 cells to SLVT); 144 hold buffers
   * - detailed route and antennas
     - 3,920
     - 0 violations, 0 antenna violations, 898,650 vias
   * - ECO (threshold swaps)
     - 294
     - ten rounds, 5,223 cells to SLVT, setup -129.7 to -18.9 ps at SS,
       TNS -22,261 to -69 ps
   * - fill, final, GDS
     - 255
     - 91,370 cells, 63% utilization
   * - hand-off views (SS, TT, FF)
     - 307
     - LEF, Liberty and mean arrivals, equal to those committed

The slot check passed after every stage that moves cells: 3,458 registers
in 10 groups, worst 0.661 um.

The flow's final report::

    ss: setup WNS -18.9 ps, TNS -69.1 ps, hold WNS -86.5 ps
    ff: setup WNS 138.2 ps, TNS 0.0 ps, hold WNS -2.0 ps
    hold buffers 5565: SRAM inputs 1702, scan-in hops 509, input ports 22, functional paths 3332

Its setup figures and the FF hold figure equal sign-off's. Its SS hold figure
does not: the final stage reads the port budgets as numbers, so every -min
input delay carries the fast corner's arrival at SS as well (DR-20).
Sign-off, with reference pins, reads hold at SS as met.

Sign-off
--------

``signoff run signoff/bcp.toml --record`` ended SIGNOFF FAIL: 26 checks
passed, rtl, slack and electrical were open under their rows, and clocks
failed for two reasons. The pending row for the port registers' skew had
nothing left under it, since every port register now lies within 50 ps of
its mean, and clock-pin slew at TT was new (63.5 ps on 9 registers against
60 ps). Both rows were then corrected in ``signoff/pending``, and
``signoff run --only clocks,electrical,slack`` on the same layout read all
three OPEN (clocks 14 of 16 items, the rest under their rows). The excerpt is
``reports/r10_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Class
     - r05
     - r10
   * - setup at SS
     - -179.6 ps, 385 endpoints, TNS -24.0 ns
     - -18.9 ps, 7 endpoints, TNS -69 ps
   * - hold at FF
     - -4.0 ps on 6 SRAM write-data pins
     - -2.0 ps on 6 SRAM write-data pins
   * - port registers from their mean
     - 64.6 ps against 50 ps
     - within 50 ps at every corner (pass)
   * - clock-pin slew at TT
     - pass
     - 63.5 ps on 9 pins against 60 ps
   * - slew, capacitance
     - 113 pins at SS (427 ps), one pin 0.2 fF over
     - 62 pins at SS (354 ps), one pin 0.01 fF over at FF
   * - inputs without a port buffer
     - 40
     - 1 (``scan_in[1]``)
   * - static IR drop
     - 2.93% VDD
     - 2.92%
   * - power at TT
     - 90.0 mW
     - 90.1 mW
   * - die area goal
     - not a goal then
     - 36,682.8 um2 against 36,683 (pass)
   * - lock
     - not applicable (clone without the lock)
     - pass
   * - rtl
     - tool row, 1,903 of 9,210
     - tool row, 1,665 of 10,238
   * - routing, DRC, LVS, equiv, gatesim, mutants, faults, rebuilt
     - pass (no faults or views then)
     - pass

``scan_in[1]`` has no buffer because the chain reorder after the tree hangs
each chain's first flop on the port's own net, ahead of the port buffer; the
other chains got a hold buffer there. That is a fault of the reorder.

Own checks
----------

In ``reports/r10_own_checks.txt``. Scan flush (17 of 17 chains, 10,640
flops), the reset simulation on the RTL and the final netlist, slots (3,458
registers, worst 0.661 um), SLVT share (9.05%), floorplan, the functional
proof of the final netlist against the scan stage, the two-block timing on
the views and the clock-tree fault on the routed database pass. Two miss:

- clock tree: core_clk skew 85.4 ps and insertion 359.4 ps at SS on the
  routed design (68.3 and 233.4 ps at FF), against 50 and 350 ps. At
  placement the balanced tree was 62.1 ps; routing added the rest;
- utilization: 57.76% of the frozen core against 56% +- 0.5, from the
  path-metric file and its enables.

Hold buffers are 5,565 (r05: 8,750): 1,702 on SRAM inputs, 509 on scan hops,
22 on input ports and 3,332 on functional paths, against about 2,500 in the
plan.

Not checked
-----------

The hold figure at SS in the flow's own report is wrong in the way DR-20
describes and was not corrected here. Setup repair was bounded, and the
cause of its slowness is not found (DR-25). No sizing or buffering ECO was
possible on the routed database.

r14: full run on the RTL with the lane split and the path-metric write gates
============================================================================

``make signoff`` in a fresh clone from an empty build folder on 8 threads, on
commit ``2ffc537`` (off main, in its history through the merge ``f1d1aa0``):
the flow of r13 (main at ``3a8ce68``) with two RTL changes that bring
synthesized utilization inside its target, the lane M1/M2 split of DR-33 and
a clock gate for each write group of the path-metric file (DR-35). During the
detailed route the clone took ``4c99c6e`` (the final report's hold-buffer
classing and documents), which changes no stage that had started. The run stopped in the ECO: its detailed route left 505
violations, and the flow stops on any. There is no final database, no
sign-off verdict and no hand-off view of this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 78
     - 77,104 cells, 9,482.0 um2 of cells; utilization 56.36% of the frozen
       core (r13: 83,482 cells, 57.80%), ``scripts/utilization.py`` passing
       on the repaired placement
   * - floorplan, grid, scan flops, slots
     - 125
     -
   * - global placement
     - 745
     -
   * - scan chains, detailed placement, port buffers, repair
     - 119
     - no setup violation at SS on placement estimates; 3,694 slotted
       registers, worst 0.675 um from the slot
   * - clock trees, balancing, chains by leaf
     - 177
     - sinks 294.4 to 358.5 ps after balancing (estimate; r13: 292.8 to
       326.2 ps); each path-metric write gate has a tree of its own
   * - setup and hold repair after the tree
     - 281
     - setup -52.0 to +1.3 ps (12 cells resized, 6 buffers); 4,925 hold
       buffers for 1,595 endpoints (WNS -44.3 ps at FF)
   * - global route and repair
     - 957
     - overflow 0 (26.53%), 771.7 mm of wire; setup -26.7 ps after global
       route, 0.0 ps at the stage's end; 40 hold buffers
   * - detailed route and antennas
     - 4,960
     - 17,283, 2,192, 1,296, 29, 11, 11 and 0 violations; 0 antenna
       violations
   * - extraction
     - 44
     -
   * - ECO
     - about 6,350
     - stopped: 505 violations after the route (see below)

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS
     - Result
   * - start
     - -31.0 ps (TNS -448.3 ps)
     - FF hold -2.8 ps; 184 slew and 1 capacitance violations
   * - threshold swaps, 4 rounds
     - +25.6 ps
     - 2,157 cells to SLVT
   * - sizing
     - +25.6 ps
     - nothing above the margin; 13,112 cells keep their size
   * - electrical repair and slew step
     - +28.4 ps
     - 0 slew or capacitance violations left; FF hold -9.7 ps
   * - hold repair, 12 ps margin
     - +28.4 ps
     - 1,339 endpoints under the margin, **922 hold buffers** (r13: 1,271
       endpoints, 45 buffers); FF hold +12.0 ps on estimates
   * - route
     -
     - 1,463 cells legalized, 2,925 nets routed again; 8,227 and 558
       violations after the first two iterations; in the third the router
       stopped on ``u_bmu/u_fifo/entry_q[3][121]`` pin D without an access
       point (DRT-1231). The stage cleared that cell's 5 nets and routed
       again: 8,740, 1,062, 900, 517 and then 505 violations in each of the
       remaining iterations; the stage stops (FLW)

The second attempt began from the wires that the stopped one had left in the
database: its first iteration read 505 violations at 10% of the die, where
the first attempt read 0, and it ended at exactly 505 from its fifth
iteration to its 65th, so the router fixed none of them (read again from the stage's log for run r16,
``runs/r16_full_route_eco.rst``).

The 505 violations are 243 metal spacing, 93 shorts, 72 end-of-line
keep-outs, 40 cut spacing, 16 end-of-line spacing and 41 rechecks, on M2 and
M3, most of them 40 to 60 um above the south edge under the BMU and the
configuration manager, where the cells are densest. The shorts join nets that
repair made (``u_cfg/u_config/net9731``, ``u_survivor/net10026``,
``u_bmu/net3677``). ``scripts/hold_causes.tcl`` on the routed database with
its extraction, at the ECO's 12 ps margin, finds 1,213 endpoints under it at
FF: 756 SRAM inputs, 358 scan-in pins, 76 paths from input ports and 23
functional. Nearly all sit between 0 and 12 ps, so nearly all of the 922
buffers serve the margin that covers the ECO's estimate error (10.4 ps in
r13) rather than a miss.

A side ECO on r14's routed database, with the stage's script changed only
to bound hold repair at 0.1% of the cells (a ``catch`` around it, since repair
stops with RSZ-0060 at the bound), added 101 hold buffers and left FF hold at
+1.2 ps on its estimates; it legalized 207 cells and routed 422 nets again.
Its route's first iteration ended at 7,005 violations, against 8,227 with
922 buffers, so most of the first iteration's violations do not come from
the hold buffers. The side run was still in its second iteration when this
record was written; whether it ends clean is not known, and with FF hold at
+1.2 ps on estimates that fell about 10 ps short in r12 and r13 it would not
be a sign-off candidate anyway.

Not done in this run: the final stage, the hand-off views, the sign-off
command and our own checks after the tree. The clock script was not run, so
the insertion of 358.5 ps that the balancer's estimate reads is not judged
against the 350 ps target; in r13 the routed figures came out below the
estimate (311 ps against 326.2 ps).

r12: full run with the new synthesis and a wider ECO margin
===========================================================

``make signoff`` in a fresh clone from an empty build folder on 8 threads,
made at commit ``014c1df``. Before the ECO stage started, the clone was
brought to ``30315a4``, which changes only ``flow/eco.tcl`` (the slew step
below), so every stage ran the scripts of ``30315a4``. The RTL is that of
``0c416b0``. The run took 4 h 22 min from synthesis to the end of the
sign-off command.

What changed from r11:

- synthesis maps unpacked arrays to flops before ``synth``, so that
  registers keep the RTL's names;
- the ECO's setup margin is 25 ps, from 5 ps (DR-30);
- after ``repair_design`` the ECO sizes up the drivers of pins within 10%
  of the slew limit, or buffers them (DR-31).

The run is worse than r11 in setup and hold, and it is not the release
database. Release 1.0 stays on r11, and the committed views,
``runs/signoff.csv`` and the README's targets stay those of r11.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 93
     - 83,482 cells (r11: 83,238)
   * - floorplan, grid, scan flops, slots
     - 124
     - as r11
   * - global placement
     - 718
     -
   * - scan chains, detailed placement, port buffers, repair
     - 96
     -
   * - clock trees, balancing, chains by leaf
     - 123
     - sinks 291.2 to 375.8 ps after balancing (estimate), against 287.6 to
       349.5 ps in r11; 93 delay buffers
   * - hold repair after the tree
     - 273
     - 5,838 hold buffers (r11: 5,404)
   * - global route and repair
     - 1,747
     - overflow 0 (27.7%); setup -335.3 ps before repair and -138.2 ps
       after (r11: -282.0 and -125.5), 461 endpoints failing
   * - detailed route and antennas
     - 5,110
     - 0 violations, 0 antenna violations
   * - extraction
     - 65
     -
   * - ECO
     - 4,703
     - see below; 413 cells legalized, 887 nets routed again, 0 violations
   * - fill, final database, views
     - 780
     - 92,372 cells; 6,437 hold buffers

The detailed route took 40% longer than r11's. Part of that is other work on
the machine in the same hours (an ECO trial and clock-tree stages on 4
threads each).

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS
     - Result
   * - start
     - -173.1 ps (TNS -41,703 ps)
     - 243 slew and 2 capacitance violations (r11: -148.5 ps, 52 slew)
   * - threshold swaps, 10 rounds
     - -64.4 ps
     - 10,608 cells to SLVT; 165 failing paths left
   * - sizing
     - -1.2 ps
     - 387 cells resized (91 up, 296 threshold), 77 pin swaps; RSZ-0062,
       the 25 ps margin was not reached
   * - electrical repair
     - -1.2 ps
     - 55 buffers, 19 resized; 35 slew violations left
   * - slew step, 3 rounds
     - -1.2 ps
     - 31 drivers sized up, 24 buffers; 7 slew violations left
   * - hold repair
     - -1.2 ps
     - 173 hold buffers
   * - route
     -
     - 16,477 violations after the first pass, 943 after the second, 0 at
       the end

After extraction in the final stage the SS setup WNS was -85.6 ps (TNS
-2,583 ps on 112 endpoints), against the ECO's -1.2 ps. The worst path
(``reports/r12_final_setup_ss.txt``) runs from ``u_agu/tok_half[3]`` through
``place6586``, which the ECO sized from BUFx12f to BUFx16f, into
``gen_lane[0].u_lane/m1_carry[3][14]``. That buffer drives the address
generator's select token across the read crossbar and takes 194 ps after
extraction. Its resize moved it, so the ECO took the wires off both of its
nets and routed them again, and it had timed those nets on placement
estimates. Its input pin also carries the two slew misses that are left
(375 ps at SS). The buffer's own output net is short (37 loads within
12 um), but its input net, driven by ``place6591`` (BUFx5), spans 149 um, and
the larger input pin on that long, rerouted net cost most of the delay. A
wider margin does not cover this: the error of the placement estimate grows
with the net.

A trial after the run swapped thresholds only on the final database, with
the extracted wires, where no wire changes and the figures are exact. Three
rounds took 106 cells to SLVT and setup from -85.6 to -74.8 ps: the failing
paths have few LVT cells left, and the loss is in the wire.

Sign-off
--------

The sign-off command ended **SIGNOFF FAIL** (``reports/r12_signoff.txt``):
26 checks pass, slack and electrical are open, and two fail:

- rebuilt: the committed views are those of r11, which stay the release's;
- clocks: one clock pin at 61.3 ps at TT against 60 ps (findings below).

The rtl check passes, 7 of 7 items, on this layout: with the registers' names
kept by synthesis it pairs every register. It noted that nothing failed under
the ``tool:`` row, which is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - setup at SS
     - -18.9 ps, 15 endpoints, TNS -98.7 ps
     - -85.6 ps, 112 endpoints, TNS -2,583 ps
   * - hold
     - +6.6 ps at SS, +7.3 at TT, +4.1 at FF
     - -4.5 ps at FF on 3 ``u_twiddle3`` address pins
   * - slew
     - 13 pins at SS (worst 358.3 ps), none at TT or FF
     - 2 pins at every corner (374.9 ps at SS on ``place6586/A``)
   * - clock-pin slew at TT
     - 54.7 ps
     - 61.3 ps
   * - rtl
     - open (``tool:`` row)
     - pass
   * - power at TT
     - 90.1 mW
     - 90.6 mW
   * - clock tree (our script), SS
     - insertion 352.3 ps, skew 73.8 ps
     - insertion 379.9 ps, skew 101.9 ps
   * - SLVT share (our script)
     - 9.93%
     - 15.14% (13,985 of 92,372)
   * - utilization of the synthesized netlist (our script)
     - 57.76%
     - 57.80%
   * - hold buffers
     - 5,627
     - 6,437

Our other checks pass as in r11 (``reports/r12_own_checks.txt``): floorplan,
functional proof, planted faults, both reset simulations, the scan flush of
17 chains, the slots (worst 0.661 um), and two blocks on the views, which are
still r11's.

Findings
--------

- The ECO must not resize cells on long nets, or must time them on their
  routed wires before it finishes. After the run, cells on nets longer than
  50 um keep their size during sizing (``ECO_LONG_NET_UM``); they still get
  threshold swaps. The ECO with this change, run on r12's routed database
  through legalization, kept 13,138 cells and reached -31.1 ps on estimates
  (-1.2 ps without it), with 451 cells legalized and 992 nets to route. It
  has not been routed or extracted.
- The clock balancer made the tree worse than it found it (DR-32). With the
  r12 placement it gave the register tree negative delays, and the tree
  came out at 291.2 to 375.8 ps. The fix is in ``flow/clock_balance.tcl``
  since ``0fa6038`` and has not yet been through a routed run.
- The ECO's clock-pin sizing had no BUFx12 in its list of sizes, so one
  branch buffer that drives registers directly could not be sized (FLW-0115)
  and ``u_stream_out/entry[6][46]`` saw 61.3 ps at TT. BUFx12 is now in the
  list.

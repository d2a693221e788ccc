r16: the ECO with a full route, on r14's routed database
=========================================================

Run r16 takes run r14 (``runs/r14_utilization_run.rst``) from its routed and
extracted database to the sign-off command. It used a copy of r14's build
folder, whose stages from synthesis to extraction ran on ``2ffc537`` (the RTL
that meets utilization: the lane M1/M2 split of DR-33 and a clock gate for
each path-metric write group, DR-35). The flow's stages depend on the content
of their inputs, and between ``2ffc537`` and the run's commit ``d02bbfe`` only
the final report (``flow/final.tcl``), a probe, documents and the ECO changed,
so ``make signoff`` on ``d02bbfe`` ran the ECO, fill, the final stage, the
GDS, the hand-off views and the checks, 8 threads. The views and
``runs/signoff.csv`` of this run were then committed (``ee41fce``) and the
sign-off command ran with ``--release`` on the same build.

The one change to the flow: after its edits the ECO clears the wires of every
signal net and routes the design again in full from the global route's guides
(DR-37). In r14 the route of the changed nets alone stopped on a pin without an
access point in its third iteration, and the stage's second attempt, begun from
the wires that the stopped one had written, held 505 violations for 60
iterations.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to extraction
     - 7,486
     - r14's stages, not run again (r14 record)
   * - ECO
     - 4,935
     - see below
   * - fill
     - 20
     -
   * - final database
     - 272
     - 83,389 cells (r13: 91,479), 1,393 clock tree buffers, 6,322 hold
       buffers

ECO
---

The edits are r14's to the cell, since the stage's inputs and its script up
to the route are the same: threshold swaps in 4 rounds (2,157 cells to
SLVT), setup at SS from -31.0 ps to +25.6 ps, electrical repair and the slew
step to +28.4 ps and no slew or capacitance violation, and hold repair at the
12 ps margin, 1,339 endpoints and 922 buffers. Legalization moved 1,463 new or
resized cells with every other cell locked.

.. list-table::
   :header-rows: 1

   * - Route step
     - Result
   * - incremental global route
     - guides for the nets of the 1,463 changed cells
   * - wires cleared
     - 77,670 signal nets
   * - detailed route
     - 17,876, 2,246, 1,233, 60, 3, 1, 1 and 0 violations (route stage of
       r14: 17,283, 2,192, 1,296, 29, 11, 11 and 0), 68.5 minutes, peak
       32.8 GB; no stop on a pin without access
   * - antennas
     - 0 violations

The ECO's own figures after the route (setup +28.4 ps at SS, FF hold +12.0 ps)
read the extraction from before the ECO, so after a full route they are
estimates. The final stage's extraction reads setup **+6.9 ps** at SS and FF
hold **+3.4 ps**; the full route cost 21.5 ps of setup against the ECO's
estimate. The worst setup path runs from ``u_bank0/rdata[41]`` through the read
crossbar to ``gen_lane[0].u_lane/acs_ndx_q[0][7]``
(``reports/r16_final_setup_ss.txt``); its launch clock arrives at 332.0 ps and
its capture clock at 265.2 ps, 66.8 ps of skew against the path.

Sign-off
--------

The sign-off command of ``make signoff`` (``--record``) ended **SIGNOFF
FAIL** on one check, rebuilt, because the committed views were r13's: 29
checks pass (``reports/r16_signoff.txt``). After ``make refresh-views`` and
the commit of the views and the recorded figures, ``signoff run
signoff/bcp.toml --release`` on the same build ended **SIGNOFF PASS bcp:
31 passed**, with frozen, antenna and levels not applicable, rebuilt passing 7
of 7 items and the record check 20 of 20 (``reports/r16_release_verdict.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r16
   * - setup at SS (both modes)
     - +27.0 ps
     - +6.9 ps
   * - hold, worst corner
     - +1.6 ps (FF)
     - +3.4 ps (FF)
   * - slew, capacitance misses
     - 0
     - 0
   * - sign-off's clock skew and port skew
     -
     - 48.7 ps and 18.8 ps
   * - static IR drop
     - 2.91% VDD, 2.50% VSS
     - 2.90% VDD, 2.50% VSS
   * - power at TT, workload
     - 89.9 mW
     - 89.0 mW
   * - wire
     - 639.2 mm
     - 630.2 mm
   * - cell area
     - 11,677.7 um2
     - 11,045.7 um2
   * - synthesized cells
     - 83,482
     - 77,104
   * - hold buffers, final
     - 5,621
     - 6,322 (5,329 reach SRAM inputs, 880 scan-in hops, 53 ports,
       60 functional)
   * - SLVT share of cells
     - 3.89%
     - 2.75%

Own checks
----------

Every own check passes but the clock script (``reports/r16_own_checks.txt``).
Utilization passes for the first time on a routed layout: 56.36% of the
frozen core at synthesis against 56% +- 0.5 (final 61.21%). Slots: 3,694
registers in 10 groups, worst 0.675 um. Scan flush: 17 of 17 chains, 10,873
flops. The functional proof: 10,889 registers and every output. The clock script reads core_clk at SS from 273.5
to 334.7 ps, **61.2 ps of skew** against our 50 ps (insertion within 350 ps);
at FF 36.2 ps. The latest sink is the clock pin of ``u_bank0``'s macro, 12.0
ps after the latest register. Its clock passes the balancer's branch for late
leaves, ``clkbranch_26`` (64.3 ps at SS), and then the macro's own driver
``clkmacro_1`` (52.6 ps), where the latest register leaf behind the same
branch takes 42.0 ps (``reports/r16_macro_clock_ss.txt``). Without that pin
the skew is 49.2 ps. The same script on r14's routed database before the ECO
reads 61.8 ps, so the skew comes from the tree that r14 built for this RTL,
not from the ECO's route. No attempt at it was made in this run; it stands in
``signoff/pending``.

Not done in this run: the clock fix above, and the delay cell of DR-36 for
hold repair. The final report counts 6,322 hold buffers (r13: 5,621), where
repair reported 4,925 at the tree stage, 40 at global route and 922 in the
ECO, 5,887 in all; the difference of 435 was not traced.

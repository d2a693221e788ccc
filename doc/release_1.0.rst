Amravati-BCP release 1.0
========================

Release 1.0 hands the block ``bcp`` to chip integration as one flat hard macro
of 217.728 x 168.480 um in ASAP7, with ``core_clk`` at 1.0 GHz and ``hclk`` at
400 MHz, built with LANES = 2. The block is **not signed off**: the sign-off
command leaves setup at SS, slew at SS and its rtl check open, and two of our
own checks miss. The layout is the best routed database we have, and the views
come from it.

The figures come from run r11 (``runs/r11_release_run.rst``): ``make signoff``
in a fresh clone beside the locked limits, from an empty build folder, with the
flow of commit ``2927c3b`` on the RTL of commit ``0c416b0``.

Contents
--------

- RTL (``rtl/``), the reference model (``model/``) and the self-checking
  testbench (``tb/``).
- Constraints for the functional and shift modes (``constraints/``).
- The flow from synthesis to the GDS (``flow/``), run by
  ``make -f flow/Makefile final gds``, and ``make signoff`` for the whole
  sign-off with our own checks.
- The hand-off views, built by ``make handoff`` into ``build/handoff/`` (GDS,
  LEF abstract, netlist, SPEF, Liberty at SS, TT and FF in functional mode,
  mean clock arrivals, both SDC files). The LEF, Liberty and arrival files of
  r11 are committed under ``views/``.
- The specification, interface, bit-slice note, integration notes and review
  table (``doc/``), and the run records (``runs/``).

Sign-off
--------

``make signoff`` (run r11) ended SIGNOFF FAIL. Of its checks, 25 pass, three
are open (rtl, slack, electrical) and two failed:

- rebuilt, because the committed views were those of an earlier layout. The
  views of r11 replaced them;
- clocks, because the pending row for clock-pin slew at TT had nothing left
  under it (54.7 ps against 60 ps). The row was removed.

``signoff run signoff/bcp.toml --release`` then ran once on the same build
with the r11 views committed (commit ``ff15d39``). It ended SIGNOFF FAIL.
28 checks pass, rebuilt and clocks among them, and the record check finds all
20 figures within 2% of ``runs/signoff.csv``. Rtl, slack and electrical fail,
because a release allows nothing open (``runs/reports/r11_release_verdict.txt``).

Closed
------

- Hold at SS, TT and FF in both modes (worst +4.1 ps at FF), with 5,627 hold
  buffers.
- Capacitance, a buffer at every port, clock-pin slew at TT and port skew.
- Routing, DRC, LVS, static IR drop (2.92%), power at TT (90.1 mW), crossings,
  equivalence, gate-level simulation, structure, constraints, bench, coverage,
  mutants, goals (die area, FFT and trellis step) and the lock.
- Our own checks: scan flush (17 chains, 10,640 flops), reset simulation on
  the RTL and the final netlist, bit-slice slots (worst 0.661 um), SLVT share
  (9.93%), floorplan and scan targets, the functional proof of the final
  netlist and two blocks timed on the views. Each is shown to fail on a
  planted bad input.

Open
----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Cause and what was tried
   * - Setup at SS
     - -18.9 ps on 15 endpoints, TNS -98.7 ps
     - 0
     - Bank-read to M1 path, whose wires cross the die. Repair at every
       stage, clock balancing, ECO swaps and sizing. A register after the read
       crossbar was not tried.
   * - Slew at SS
     - 13 pins, worst 358.3 ps
     - 320 ps
     - Left by the ECO's electrical repair.
   * - rtl check
     - 1,664 of 10,238 next states differ
     - 0
     - A fault of the check on scan flops (``tool:`` row). Our functional
       proof stands in.
   * - Clock tree (our script)
     - skew 73.8 ps, insertion 352.3 ps at SS
     - 50 and 350 ps
     - Balancing after the tree only adds delay, and routing adds skew.
   * - Utilization (our script)
     - 57.76% of the frozen core
     - 56% +- 0.5
     - The path-metric file came after the outline was frozen.

The pending list (``signoff/pending``) holds each of these with its figure and
reason. The ``tool:`` row's evidence is in
``runs/reports/r11_rtl_check_stages.txt`` and ``tests/rtl_row/stages.sh``.

For integration
---------------

- Time the block with the Liberty views and the mean clock arrivals, as the
  integration notes describe (Port budgets and timing views).
- Setup at SS inside the block is 18.9 ps short of 1.0 GHz, so at the slow
  corner the block runs at about 981 MHz.
- Feed the rails at the bump points of the integration notes (Power); the IR
  figure rests on them.

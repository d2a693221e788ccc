r11: release run with the rerouting ECO
=======================================

``make signoff`` in a fresh clone beside the locked limits, from an empty build
folder on 8 threads. The clone was made at commit ``9aa9cd8``. Before the ECO
stage started, it was brought to ``2927c3b``, which changes only
``flow/eco.tcl`` (the handling of a pin without access, below), so every stage
ran the scripts of ``2927c3b``. The RTL is that of ``0c416b0``. The run took
3 h 22 min from synthesis to the end of the sign-off command.

What changed from r10:

- the ECO reroutes. The routed design is extracted in a stage of its own
  (``flow/extract.tcl``). The ECO reads that SPEF, swaps thresholds and sizes
  cells on the failing paths, repairs slew, capacitance and hold, sizes clock
  leaf drivers for the TT pin slew and buffers any input that meets logic.
  It then legalizes the changed cells with every other cell locked, takes the
  wires off their nets and routes again (DR-26, DR-28, DR-29);
- the chain reorder after the tree starts each chain from its port buffer's
  output (DR-27);
- the final report reads hold with reference-pin budgets (DR-20).

The ECO was first tried on r10's routed database. There the router's first
pass left 9,732 violations and the second 447, against a million with the
extraction in the same session (r09). That trial stopped in the second pass on
DRT-1231 (the SE pin of ``u_ahb/hold_addr[2]``, a cell that the ECO had not
touched), which led to ``2927c3b``. In r11 the route ran through without it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 89
     - 83,238 cells, as r10
   * - floorplan, grid, scan flops, slots
     - 123
     - the frozen outline, 57.8% planned; 3,458 slotted registers
   * - global placement
     - 795
     - WNS -32.3 ps (placement parasitics)
   * - scan chains, detailed placement, port buffers, repair
     - 147
     - 138 input and 119 output buffers; WNS 0 (placement parasitics)
   * - clock trees, balancing, chains by leaf
     - 150
     - sinks 287.6 to 349.5 ps after balancing (estimate); 1,702 hops
       between leaves
   * - hold repair after the tree
     - 352
     - 5,404 hold buffers on 1,524 endpoints
   * - global route and repair
     - 1,165
     - overflow 0 (27.2%); setup -125.6 ps on global-route parasitics
       (3,257 cells to SLVT); 176 hold buffers
   * - detailed route and antennas
     - 3,667
     - 0 violations, 0 antenna violations
   * - extraction
     - 57
     - SPEF of the routed design
   * - ECO
     - 3,371
     - see below; 120 cells legalized, 247 nets routed again, 0 violations
   * - fill, final database, views
     - 750
     - 91,498 cells; 5,627 hold buffers

ECO
---

From the stage log, timed on the extracted wires, with nets that the ECO
changed on placement estimates:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS
     - Result
   * - start
     - -148.5 ps (TNS -25,379 ps)
     - hold -0.9 ps at FF; 52 slew violations
   * - port buffers
     -
     - one, on ``test_mode`` (it met the reset synchronizers' bypass gates)
   * - clock-pin slew at TT
     -
     - two leaf drivers sized up (u_bank0's twice, to BUFx12f; u_bank3's to
       BUFx10): 63.4 ps to under 55 ps
   * - threshold swaps, 10 rounds
     - -34.2 ps
     - 5,882 cells to SLVT; 30 failing paths left
   * - sizing (threshold, size up, pin swap)
     - +5.3 ps
     - 26 cells resized (15 up, 11 threshold) and 6 pin swaps in 62
       iterations on 30 endpoints
   * - electrical repair
     - +5.3 ps
     - 47 buffers and 8 resized cells; 12 slew violations left
   * - hold repair
     - +5.3 ps
     - 47 hold buffers; hold at least +5.0 ps at every corner
   * - route
     -
     - 11,063 violations after the first pass, 565 after the second, 0 at
       the end

After extraction in the final stage the SS setup WNS was -18.9 ps (TNS
-98.7 ps), against the ECO's +5.3 ps. The worst path
(``reports/r11_final_setup_ss.txt``) runs from ``u_bank0/rdata[80]`` through
the read crossbar into ``gen_lane[0].u_lane/m1_sum[1][8]``. Two of its stages
take about 110 ps each (``u_xbar_rd/_3609_``, INVx2, and
``gen_lane[0].u_lane/_21238_``, NAND2x2), both driving wires across the die.
The ECO's 5 ps margin did not cover the error of placement estimates on the
rerouted nets of this path.

Sign-off
--------

The sign-off command ended **SIGNOFF FAIL**: 25 checks pass, rtl, slack and
electrical are open, and two fail:

- rebuilt: the committed views were those of an earlier layout. They were
  replaced by the views of this run (commit ``ff15d39``);
- clocks: the clock-slew pending row had nothing left under it (54.7 ps at
  TT against 60 ps), so the row was removed in the same commit.

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - r11
   * - setup at SS
     - -18.9 ps, 7 endpoints, TNS -69 ps
     - -18.9 ps, 15 endpoints, TNS -98.7 ps
   * - hold
     - -2.0 ps at FF on 6 SRAM write-data pins
     - +6.6 ps at SS, +7.3 at TT, +4.1 at FF (pass)
   * - slew
     - 62 pins at SS, 29 at TT, 36 at FF
     - 13 pins at SS (worst 358.3 ps), none at TT or FF
   * - capacitance
     - one pin 0.01 fF over at FF
     - pass
   * - inputs without a port buffer
     - 1 (``scan_in[1]``)
     - 0
   * - clock-pin slew at TT
     - 63.5 ps on 9 pins
     - 54.7 ps (pass)
   * - clock skew (sign-off's figure)
     -
     - 72.5 ps
   * - static IR drop
     - 2.92%
     - 2.92%
   * - power at TT
     - 90.1 mW
     - 90.1 mW
   * - rtl
     - tool row, 1,665 of 10,238
     - tool row, 1,664 of 10,238
   * - lock, routing, DRC, LVS, equiv, gatesim, mutants, goals, faults
     - pass
     - pass (faults 8 of 8)

Own checks
----------

In ``reports/r11_own_checks.txt``. Scan flush (17 of 17 chains, 10,640
flops), the reset simulation on the RTL and the final netlist, slots (3,458
registers, worst 0.661 um after the ECO), SLVT share (9.93%), floorplan, the
functional proof of the final netlist against the scan stage and the two-block
timing on the built views pass. Two miss:

- clock tree: core_clk skew 74 ps and insertion 352 ps at SS (71 and 235 ps at
  FF), against 50 and 350 ps (r10: 85.4 and 359.4 ps);
- utilization: 57.76% of the frozen core against 56% +- 0.5.

Release verdict
---------------

``signoff run signoff/bcp.toml --release`` ran once on this build, at commit
``ff15d39`` with the views of this run committed
(``reports/r11_release_verdict.txt``). It ended SIGNOFF FAIL: 28 checks pass,
rebuilt, clocks and record (20 of 20 figures) among them, and rtl, slack and
electrical fail, since a release allows nothing open.

Not checked
-----------

- The ECO's sizing was not judged with global-route parasitics on the changed
  nets, which might have shown the 24 ps that extraction found.
- The register after the read crossbar was not tried.
- No second ECO round was run.

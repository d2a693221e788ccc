r02: full design through placement
==================================

The flow ran from synthesis to timing repair on the LANES = 2 RTL of commit
``ffa4f40`` (``make -f flow/Makefile place report``, 8 threads, 24.5 minutes
to the repaired database and 7 more for the reports). The design is placed
with scan flops (9,946 SDFH), its seven clock gates, 5% derates (10% on the
macros), the uncertainties of the specification, and the func SDC. Clocks are
ideal, since no tree is built yet.

Floorplan
---------

``check_floorplan.py`` on the repaired database::

    utilization: 56.2% planned from the synthesized netlist, 59.0% placed (core 213.41 x 164.16 um, aspect 1.300)
    scan: 9946 scan flops, chains not stitched yet, so clock mixing is not judged
    check_floorplan: 0 misses

The die is 217.73 x 168.48 um. The channels between each twiddle table and
its sample bank are 19.9 um wide and get taps.

Timing
------

From ``flow/report.tcl`` (placement parasitics, M5 wire model for the clock)::

    ss setup: worst slack -2.0 ps, total negative slack -6.1 ps
    ss hold: worst slack 14.5 ps, total negative slack 0.0 ps
    ff setup: worst slack 347.0 ps, total negative slack 0.0 ps
    ff hold: worst slack -14.6 ps, total negative slack -12945.3 ps
    worst add-compare-select path: slack 38.6 ps to u_pm_file/pm_high_q[1][118]$_DFFE_PP_/D
    after global route: ss setup worst slack -138.2 ps, total negative slack -30793.6 ps

Setup at SS is within the 50 ps that placement must reach before routing.
The worst add-compare-select path (design review DR-12) runs from a chain
head of the path-metric file through lane 0's add and compare and back, 897 ps
of arrival against 936 ps required, all LVT. Its full report is in
``runs/reports/r02_timing_acs.txt``. FF hold misses by 14.6 ps on 12.9 ns of
total, which the hold repair after the clock tree has to take up.

With global-route parasitics the worst setup path reads -138 ps, so the next
run must gain that margin before detailed routing. The three worst paths all
end in a lane's M1 carry row and start at an address-generator token that
selects the crossbar half::

    u_agu/tok_half[0][3]$_DFF_P_/QN   59.7
    place7274/Y (BUFx5, fanout 38)   389.2
    _419_/Y (NAND2, read crossbar)   510.1
    gen_lane[1].u_lane/.../_26706_/Y 1008.4
    gen_lane[1].u_lane/m1_carry[0][16]$_DFF_P_/D 1075.4   slack -138.2

A single token flop drives the select of the whole 256-bit read crossbar
through a five-deep buffer tree (330 ps) before the Booth products start. The
fix belongs in the RTL: copies of the select token, one for each lane and
operand, kept apart in synthesis so that each drives tens of loads.

Two earlier attempts decided the order of the placement steps:

.. list-table::
   :header-rows: 1

   * - Bit-slice step
     - WNS at SS
     - TNS at SS
   * - after global placement
     - -743 ps
     - -202 ns
   * - before global placement, registers locked
     - -31 ps
     - -1.6 ns

Slotted after placement, the registers left their logic behind, so they are
now slotted and locked first and the placer arranges the logic around them.
Global placement uses one timing-driven reweighting; each one costs a full
repair pass of about 15 minutes.

Cells and area
--------------

::

    logic      51691 cells    5526.8 um2
    buffer     18749 cells    1262.9 um2
    register    9967 cells    3632.8 um2
    macro         10 cells   10263.9 um2
    tap         4625 cells     134.9 um2
    cells without taps and macros: 80407, of which SLVT 623

SLVT is 0.8% of the cells, far below the 35% allowed.

Bit-slice slots
---------------

The bit-slice script slots each lane's M1 operand registers (``m1_a`` and the
two compressed rows of each product, in crossbar order) and every
path-metric register, 1,456 in all::

    check_slots: 1456 registers, worst 0.577 um, 0 over 1.0 um or missing

The check was seen to fail on a copy of the slot file with one slot moved by
2 um (exit 1)::

    gen_lane\[0\].u_lane/m1_a\[1\]$_DFF_P_ 1.979 over
    check_slots: 1456 registers, worst 1.979 um, 1 over 1.0 um or missing

``check_floorplan.py`` was seen to fail on a copy of the DEF with
``s_in_data[0]`` moved to the east edge (1 miss, exit 1), and on a copy of the
settings with M8 as the top signal layer. The flow's own gates stopped with a
non-zero exit on an SDC name that matches nothing, an unconstrained output, a
floating VDD pin and overlapping macros, each planted in a scratch copy.

Congestion
----------

The global-route estimate in the report stage ends with no overflow at 21%
usage (``build/flow/reports/congestion.txt``).

Not run here: scan stitching, the clock tree, hold repair, routing.

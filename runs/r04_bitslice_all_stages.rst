r04: bit-slice slots for every lane pipeline stage
==================================================

r02 slotted only each lane's M1 operand registers. This run slots every
pipeline register of the butterfly data path, in three bands of bit-ordered
columns a lane (M1: ``m1_a``, ``m1_sum``, ``m1_carry``; M2: ``m2_a``,
``m2_prod``; CP to RS: ``cp_*``, ``bf_*``, ``rs_result``) above the
path-metric band, all locked before global placement. It ran on commit
``62e0728`` (``make -f flow/Makefile place report``, 8 threads, from
synthesis), with the RTL, constraints and every other stage as in r02.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (M1 slots)
     - r04 (all stages)
   * - slotted registers, worst distance
     - 1,456, 0.577 um
     - 2,252, 0.625 um
   * - WNS after global placement
     - -165.5 ps
     - -103.5 ps
   * - WNS / TNS at SS after repair (placement parasitics)
     - -2.0 / -6.1 ps
     - +0.2 / 0 ps
   * - worst add-compare-select path
     - +38.6 ps
     - +103.8 ps
   * - FF hold before repair
     - -14.6 ps
     - -14.6 ps
   * - WNS / TNS at SS, global-route parasitics
     - -138.2 ps / -30.8 ns
     - -219.6 ps / -50.0 ns
   * - global-route overflow
     - 0
     - 0 (22.8% usage)
   * - cells without taps and macros, SLVT
     - 80,407, 623
     - 80,562, 568

From the tools::

    check_slots: 2252 registers, worst 0.625 um, 0 over 1.0 um or missing
    utilization: 56.2% planned from the synthesized netlist, 59.1% placed (core 213.41 x 164.16 um, aspect 1.300)
    check_floorplan: 0 misses
    ss setup: worst slack 0.2 ps, total negative slack 0.0 ps
    after global route: ss setup worst slack -219.6 ps, total negative slack -50003.2 ps

Diagnosis
---------

Placement timing improved because each stage's registers now sit in order
between the stage before and after them, and the placer put the logic of
each stage in the rows between the bands. The global-route estimate got
worse, and its worst paths are of the same kind as in r02, now from the mode
token::

    Startpoint: u_agu/tok_mode[3][1]$_DFF_P_
    Endpoint: gen_lane[0].u_lane/m1_carry[3][14]$_DFF_P_     -219.6 ps

One address-generator flop selects the 256-bit read crossbar of every lane,
and with the M1 registers spread over the lane's whole width in one band, its
buffer tree spans the die. The slotting is kept, since the target asks for
every pipeline register in its slot and placed timing is met. The next fix is
in the RTL: copies of the crossbar select tokens for each lane and operand,
so that no select drives more than a few tens of loads.

The IR estimate with default activity (report stage, SS) is unchanged at
12.5% on VDD.

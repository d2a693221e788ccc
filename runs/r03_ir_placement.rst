r03: first IR estimate at placement
===================================

The first static IR estimate ran on the repaired database of r02 (commit
``ffa4f40``) at TT, with placement parasitics and no clock tree, using the
steps that ``make -f flow/Makefile ir`` now scripts (``flow/ir_placed.tcl``).
Each rail is fed at the bump points of the plan in ``signoff/bcp.toml``
(50 um pitch, points on the M9 straps under a 16 um pad), and the SRAM powers
of the requirements (37 mW in all) replace the macros' Liberty power.

Activity came from the bench's workload run traced in Verilator over 15 to
20 us, inside the 2,048-point FFT. The trace holds RTL names, so only ports,
macro pins and clock-gate pins matched directly (2,636 of 273,127 pins).
``flow/vcd_activity.py`` matched 8,482 of the 8,874 standard-cell flops by
their register names, 11,118 pins (4.1%) in all, and OpenSTA propagated the
rest.

Results
-------

.. list-table::
   :header-rows: 1

   * - Activity
     - Power at TT
     - VDD worst / average
     - VSS worst / average
   * - default (OpenSTA)
     - 283 mW
     - 87.7 / 22.2 mV (12.5%)
     - 110 / 20.6 mV (15.8%)
   * - workload, flops annotated
     - 1.66 W
     - 534 / 142 mV (76.3%)
     - 495 / 128 mV (70.7%)

The worst points lie at the west and east edges (VDD at 15.2, 80.2 um in
lane 0's area, VSS at 195.9, 109.6 um beside ``u_bank3``), where the bump grid
has no feed point near. From ``analyze_power_grid`` with default activity::

    Average IR drop  : 1.05e-02 V
    Worstcase IR drop: 8.24e-02 V
    Percentage drop  : 11.78 %

Diagnosis
---------

The workload figure is not credible. Flop outputs toggle at 0.3 to 0.45 per
ns in the FFT, and OpenSTA propagates such densities through the multiplier
trees without a bound, which gives 1.35 W of combinational power. A
gate-level simulation of the workload, as sign-off's power check runs after
routing, is needed for a real figure.

The default-activity figure already misses the 3% limit by about four times.
The plan's bump density was sized for the SRAMs' 1.9 W/mm2 in the north band,
but 283 mW over the 0.0367 mm2 die is 7.7 W/mm2, and M9 is thin in this kit.
Design review DR-5 therefore stays open: the grid (M8 and M9 widths and pitch
over the logic, feed points towards the west and east edges where the plan
allows) and the workload's power both need work before routing.

Not run: the sign-off ``ir`` check, which needs a routed database.

Amravati-BCP release 1.2
========================

Release 1.2 hands the block ``bcp`` to chip integration as the same flat hard
macro as release 1.1, 217.728 x 168.480 um in ASAP7 with ``core_clk`` at
1.0 GHz at SS and ``hclk`` at 400 MHz, built with LANES = 2, with the same
pins, function and outline. It cuts the block's power: the clocks of the four
sample banks and of the survivor memory pass clock gates on their registered
enables. The block is **signed off**, and the goals of the release are met:
power at TT 75.09 mW against at most 80.0 mW (release 1.1: 88.73 mW), static
drop 2.133% on VDD and 2.085% on VSS against at most 2.7%, and 2,123 hold
buffers against at most 2,500.

The figures come from run r23 (``runs/r23_release_run.rst``): ``make signoff``
in a fresh clone of commit ``e8b7f94`` beside the locked limits, from an empty
build folder, with the flow's 12 threads. The tag ``v1.2`` stands on a later
commit that adds this run's record, report excerpts, pictures and documents,
the views and recorded figures that the run wrote, the pending list without
its one row (the hold-buffer count, which the run met), and two scripts that
read reports; RTL, flow, constraints and sign-off configuration are those of
``e8b7f94``.

Changes since release 1.1
-------------------------

- Macro clock gates. Each macro's timing view charges about 2.69 mW of
  internal power at TT on every clock edge, whatever its chip enable
  (record r22). The sample bank wrapper now clocks its macro through the
  project's clock gate on the registered chip enable, and the survivor
  memory's wrapper clocks the write and read ports through gates on the
  registered write and read enables. The test enable of each gate is
  ``scan_en``, so the macros are clocked in scan shift. Read data stays
  registered in the wrapper as before. The twiddle tables and the
  configuration memory stay ungated, because the host interface's unit
  benches compile their wrappers without the gate (DR-48).
- Clock tree. The clock stage takes each gate's clock input off the tree in
  place of its macro pin, hangs it on the leaf of the macro's input
  registers, and the balancer then moves the gate beside the pin and feeds
  it from the branch above that leaf, as it does an ungated pin's own
  buffer. The gate is swapped to ICGx4 there, since the RTL's ICGx2 made the
  gated pins the latest sinks (DR-49).
- Hold. Repair after the tree, at global route and in the ECO may use the
  kit's delay cell HB4xp67 (DR-50).
- Checks. The goals of this release stand in ``signoff/bcp.toml`` (power at
  most 80.0 mW, static drop at most 2.7%), and ``scripts/hold_buffers.py``
  holds the final database to 2,500 hold buffers, with a fault of its own.
  Our clock script lists each macro clock pin with its driver.

Sign-off
--------

The first ``make signoff`` in the clone (2 h 38 min at 12 threads) ended
SIGNOFF FAIL with 29 checks passing and ``rebuilt`` failing: the six Liberty
and arrival files that it built differ from release 1.1's, as the new clocks
and layout make them, while the LEF abstract was equal. Every own check
passed. Its views and the figures of its ``--record`` run were committed in
``f5f5e1d``. ``make signoff`` on ``f5f5e1d`` in the same clone then found
every flow stage up to date and ended **SIGNOFF PASS bcp: 30 passed; not
applicable: frozen, antenna, levels, record**, with ``rebuilt`` passing
(7 of 7 items) and every own check passing: the clock script, floorplan,
functional proof, hold-buffer count, layout faults, reset simulation on the
final netlist and the RTL, scan flush, slots, SLVT share, two blocks on the
views and utilization. The goals check passed 5 of 5 items. The verdict lines
are in ``runs/reports/r23_signoff.txt`` and ``r23_own_checks.txt``.

``signoff run signoff/bcp.toml --release`` on the same build ended
**SIGNOFF PASS bcp: 31 passed; not applicable: frozen, antenna, levels**.
Its record check passed with 20 of 20 items: the build's figures agree with
those of ``runs/signoff.csv`` (``runs/reports/r23_release_verdict.txt``).

The bench passes at LANES = 2 and 4 with the cycle counts of release 1.1
(FFT of 2,048 points in 5,727 and 2,911 cycles), and sign-off's equiv,
gatesim and rtl checks pass on the gated design, so no read result
changed. The rtl check proves 1,267 of 1,267 macro inputs equal to the
RTL.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.1 (r21)
     - Release 1.2 (r23)
   * - Power at TT, workload
     - at most 80.0 mW (goal)
     - 88.73 mW
     - 75.09 mW
   * - of it macros
     -
     - 67.92 mW
     - 54.41 mW
   * - Static drop, VDD and VSS
     - 3%; at most 2.7% (goal)
     - 2.894%, 2.494%
     - 2.133%, 2.085%
   * - Hold buffers
     - at most 2,500 (our count)
     - 4,291
     - 2,123
   * - Setup at SS
     - 0
     - +23.2 ps
     - +18.6 ps
   * - Hold at FF
     - 0
     - +3.1 ps
     - +2.5 ps
   * - core_clk insertion and skew at SS (our script)
     - 350 and 50 ps
     - 316.6 and 43.6 ps
     - 321.2 and 46.4 ps
   * - Slew, worst
     - 320 ps
     - 304.7 ps
     - 297.9 ps
   * - Utilization at synthesis, final
     - 56% +- 0.5 at synthesis
     - 56.36%, 60.80%
     - 56.37%, 60.54%
   * - SLVT share
     - 35%
     - 1.90%
     - 2.03%
   * - Cells at synthesis, final
     - at most 106,000 synthesized
     - 77,104, 81,385
     - 77,110, 79,285
   * - FFT of 2,048 points, LANES = 2 and 4
     - at most 2,950 at 4 lanes
     - 5,727 and 2,911 cycles
     - 5,727 and 2,911 cycles

Both columns are sign-off's figures except our clock script, the hold-buffer
count, the SLVT share and the bench at LANES = 4 (``runs/r23_release_run.rst``,
``runs/r21_release_run.rst``).

Open
----

Nothing that sign-off judges is open: ``signoff/pending`` has no rows. These
stay open, and are listed in the README with their figures:

- Thin margins: FF hold +2.5 ps on a scan hop from bank 0's write-data
  register, setup at SS +18.6 ps.
- The twiddle tables and the configuration memory are still clocked on every
  cycle (13.46 mW of internal power, about 1.05 mW if gated), because the
  locked host unit benches compile their wrappers without the clock gate
  (DR-48).
- Register clock gating beyond the gates of release 1.1 was estimated (about
  5.7 mW on the flops that have an RTL enable, on release 1.1's reports) and
  not built.
- The bench's enable watch on the survivor memory judges read enables only
  on write cycles, since the watch is clocked by the gated write clock
  (DR-51).
- DRC: the sign-off run and seeds 1 and 2 judged 161 distinct windows of the
  die's 374, none with a judged marker; the others were not judged.
- The layout was built once from an empty folder; the database files of the
  routing stages do not repeat byte for byte (DR-47), and the layout repeats
  only at the flow's 12 threads.
- The router's stop in r14 on a pin without an access point is not explained
  (DR-37), and ``tests/rtl_row/run.sh`` ends "not reproduced", a listed miss.
- No fault model or test patterns; the capture cycle in test mode is not
  timed; the timing views carry the late delay only.

For integration
---------------

- The pins, abstract outline, macro placement and grid are those of release
  1.1: the pin map of run r23's grid database equals run r21's line for
  line. The Liberty views and mean clock arrivals were written again by run
  r23, and a chip timed on those of release 1.1 must be timed again.
- Feed the rails at the bump points of the integration notes (Power); the IR
  figure rests on them.
- Scan shift clocks every macro through its gate's test enable, as before.
  In functional mode an idle bank or survivor port now receives no clock
  edge.

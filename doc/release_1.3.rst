Amravati-BCP release 1.3
========================

Release 1.3 hands the block ``bcp`` to chip integration as the same flat hard
macro as release 1.2, 217.728 x 168.480 um in ASAP7 with ``core_clk`` at
1.0 GHz at SS and ``hclk`` at 400 MHz, built with LANES = 2, with the same
pins, outline, macro placement and grid. It mends three faults that show at
the ports and makes ``make signoff`` fail when an own check misses. The
layout was built again, and the block is **signed off**: ``make signoff``
ended SIGNOFF PASS with every own check passing.

The figures come from run r24 (``runs/r24_release_run.rst``). Its first ``make signoff``, in a fresh clone of
``2e519da`` from an empty build folder with the flow's 12 threads, failed slew
on one path-metric net and hold at FF on six bank 2 address pins. The touch-up
stage of ``5e27c2a`` and the stages after it then ran in the same build, and
``make signoff`` on ``0932766`` left one hold endpoint at FF at -1.35 ps. The
hold stage of ``00d1d17`` and the stages after it then ran in the same build,
and ``make signoff`` on ``67f358a``, which holds the views that they wrote,
rebuilt no stage and passed. Run r25 (``runs/r25_second_build.rst``) built
the layout again in a fresh clone from an empty folder: every stage's DEF and
SPEF equal r24's, and its ``make signoff`` ended SIGNOFF PASS too.

Changes since release 1.2
-------------------------

- Crossing at a core reset (DR-52). A request once raised is answered by the
  core side alone. While the core's reset-state flag is set, the core side
  takes no request and answers each new one with an error, and the ``hclk``
  side gives the core-reset ERROR only to an access that has not raised its
  request. An access that gets ERROR because of a core reset is not acted
  on, except one that the core side had taken before the reset and not
  answered: a window row write among those may already have reached its
  memory. ``core_clk`` must run while ``core_rst_n`` is low.
- Staged words at a host reset (DR-53). The first request after a host reset
  carries ``host_fresh``, and the configuration manager drops the staged
  window words when it takes it, so a host that restarts a row from word 0
  after its reset is served.
- Result stream at full rate (DR-54). A beat that finds the result FIFO empty
  and the beat register free or being taken goes straight into the register,
  so an unload with ``r_out_ready`` held high gives a beat on every cycle
  (512 words in 1,024 cycles, where release 1.2 took 1,170).
- ``make signoff`` exits non-zero when an own check misses without a row in
  ``signoff/pending`` (DR-55, ``scripts/own_verdict.sh`` and its test in CI).
- Flow. A touch-up stage after the ECO (``flow/touchup.tcl``) splits a net
  that the ECO's route left over the slew limit behind a driver of the
  largest size, repairs hold on the extracted route, places only its new
  cells and routes only their nets. A hold stage after it
  (``flow/hold_eco.tcl``, DR-56) times the routed design on its own
  extraction and puts a delay cell in front of each endpoint still under
  5 ps of hold, since the touch-up's hold repair had read one endpoint on a
  placement estimate and left it at -1.35 ps.
- Documents. The interface note, the specification and the integration notes
  state the reset, crossing and staging rules, the clock ratios for which the
  block is specified, the register reset values and the limits of the bmu
  and unload fields.

Bench
-----

The bench gains a short core reset met by a START or an IRQ_ENABLE write at
six clock ratios, staged descriptor and twiddle rows across host resets of 1
to 8 periods, unloads at full rate, the wait states of an access refused
during a core reset, and a core reset that cuts an FFT. Each new case fails
on the RTL of release 1.2 and passes on this one, at LANES = 2 and 4. The
FFT of 2,048 points takes 5,727 and 2,911 cycles and the trellis step 8 and 4
cycles, as in release 1.2.

Sign-off
--------

``make signoff`` on ``67f358a`` ended **SIGNOFF PASS bcp: 30 passed; not
applicable: frozen, antenna, levels, record**, with ``rebuilt`` passing (7 of
7 items), the goals passing (5 of 5), every own check passing and no row in
``signoff/pending`` (``runs/reports/r24_signoff.txt``, ``r24_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.2 (r23)
     - Release 1.3 (r24)
   * - Setup at SS
     - 0
     - +18.6 ps
     - +11.0 ps
   * - Hold at FF
     - 0
     - +2.5 ps
     - +5.8 ps
   * - Power at TT, workload
     - at most 80.0 mW (goal)
     - 75.09 mW
     - 75.08 mW
   * - Static drop, VDD and VSS
     - 3%; at most 2.7% (goal)
     - 2.133%, 2.085%
     - 2.135%, 2.082%
   * - Hold buffers
     - at most 2,500 (our count)
     - 2,123
     - 2,086
   * - core_clk skew at SS (our script)
     - 50 ps
     - 46.4 ps
     - 39.9 ps
   * - Worst slew
     - 320 ps
     - 297.9 ps
     - 305.7 ps
   * - Utilization at synthesis, final
     - 56% +- 0.5 at synthesis
     - 56.37%, 60.54%
     - 56.44%, 60.60%
   * - Cells at synthesis, final
     - at most 106,000 synthesized
     - 77,110, 79,285
     - 77,245, 79,384
   * - Unload of 512 words, ``r_out_ready`` high
     - a beat every cycle
     - 1,170 cycles
     - 1,024 cycles


For integration
---------------

- Pins, abstract outline, macro placement and grid are those of release 1.2.
  The Liberty views and mean clock arrivals were written again by run r24,
  so a chip timed on release 1.2's must be timed again.
- Keep ``core_clk`` running while ``core_rst_n`` is low, and hold
  ``core_rst_n`` low across at least one rising edge of ``core_clk``
  (Amravati-BCP interface, Resets).
- The block is specified for ``core_clk`` periods at or above 1.0 ns and
  ``hclk`` periods at or above 2.5 ns, with neither more than four times the
  other.

r24: crossing, row staging and result stream repairs, the release run of release 1.3
=====================================================================================

Run r24 lays out and signs off release 1.3 from a clean checkout with
``make signoff`` alone. The release mends three faults that show at the
ports and the exit status of ``make signoff``:

- A core reset shorter than the crossing let the core take and run an access
  that the hclk side then answered with ERROR. A request once raised is now
  answered by the core side alone, which refuses it while the core's
  reset-state flag is set, and the hclk side gives the core-reset ERROR only
  to an access that has not raised its request.
- Window words staged before a host reset survived it, so a host that
  restarted its row after the reset got ERROR on word 0. The first request
  after a host reset now carries ``host_fresh``, and the configuration
  manager drops the staged words when it takes it.
- The result stream gave 7 beats in 8 cycles at full rate, because the AGU's
  credit counts free FIFO entries only and one beat always sat in the FIFO
  for a cycle. A push into an empty FIFO now fills the beat register directly
  when that is free or being taken.
- ``make signoff`` exited 0 when an own check missed. Its verdict now also
  fails on an own check that misses without a row in ``signoff/pending``.

The first mend of the result stream, a FIFO of 16 entries (``a8ae6e2``),
was dropped before layout: its synthesis gave 79,601 cells and 56.73% of the
frozen core against our check's 56% +- 0.5 (first synthesis of this run's
clone, stopped there).

Expected before the run
-----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Figure
     - Expected
     - Source of the expectation
   * - Beat register filled from a push, crossing refusal, ``host_fresh``
     - cells and utilization at synthesis
     - 77,255 cells, 56.44% (r23: 77,110, 56.37%)
     - measured at this run's synthesis, before the rest ran
   * - The same
     - setup at SS, hold at FF
     - within about 10 ps of r23's +18.6 and +2.5 ps. No changed path is
       near the critical ones: the beat register's new input is push data
       behind the read crossbar's registers, and the crossing's core side
       gains one flag in the logic of four flops
     - r23's paths (``reports/r23_signoff_items.txt``), and the spread
       between the last two layouts (setup +23.2 ps in r21, +18.6 ps in r23)
   * - The same
     - power at TT
     - within 0.5 mW of r23's 75.09 mW. Beats that bypass the FIFO write
       no entry, so the output stream draws a little less in the workload
     - r23's power by group
   * - The same
     - hold buffers, IR drop
     - near r23's 2,123, 2.133% and 2.085%
     - no change to macros, clocks or grid
   * - The same
     - FFT of 2,048 points, trellis step
     - unchanged: 5,727 and 8 cycles at LANES = 2, 2,911 and 4 at LANES = 4
     - the bench on the RTL of this run

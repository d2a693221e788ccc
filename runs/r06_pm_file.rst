r06: ping-pong path-metric file
===============================

The shift chains of DR-17 are replaced by the ping-pong file that the
requirements give: two banks of 64 metrics, a one-hot read select of bank and
cycle, and the shuffle in the write pattern (specification, sections acs and
Lane pipeline). Each group of metrics written in one cycle has its own clock
gate. The RTL is commit ``4e2ffd9``.

Function
--------

We ran the testbench with ``tb/run_bench.sh --lanes 2`` and ``--lanes 4``,
then ``signoff run signoff/bcp.toml --only lock,design,bench,coverage,mutants``
at the design's LANES = 2. The unit benches (``tb/unit/core_run.sh``) and the
four-state reset simulation (``scripts/reset_sim.sh --rtl``) also pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Shift chains (``2e942a2``)
     - Ping-pong file
   * - bench at LANES = 2 and 4
     - 10 of 10 pass at each
     - 10 of 10 pass at each
   * - ``fft2048_cycles``, LANES = 2 and 4
     - 5,727 and 2,911
     - 5,727 and 2,911
   * - ``trellis_step_cycles``, LANES = 2 and 4
     - 8 and 4
     - 8 and 4
   * - lines and branches covered
     - 99.6% and 99.3%
     - 99.6% and 99.3%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

From the tools::

    PASS  bench        14 of 14 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 167 s
    lines     99.641 % (at least 90), 1386 of 1391 covered
    branches  99.261 % (at least 90), 537 of 541 covered
    all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control   95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

Two of the drawn mutants lie in the file (the bank term of the read select
and the warm-up term of the last-cycle flag), and the bmu run catches both.
The three survivors are those of r05, which change only idle macro reads.
The chains' figures at LANES = 4 come from the same bench on commit
``2e942a2``, the others from r05.

Synthesis and outline
---------------------

``make -f flow/Makefile synth floorplan`` at LANES = 2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Shift chains (r05)
     - Ping-pong file
   * - synthesized cells
     - 78,368
     - 79,558
   * - path-metric file cells, of which flip-flops
     - 3,185, 949
     - 4,226, 1,606
   * - cell area in the floorplan
     - 9,397.6 um2
     - 9,674.6 um2
   * - core
     - 213.408 x 164.160 um
     - 216.216 x 166.320 um
   * - die
     - 36,682.8 um2
     - 37,632.3 um2

The floorplan script sizes the core from the synthesized cell area at 56%
utilization in height steps of 2.16 um, and the extra 277 um2 of cells push the
height over the rounding point to the next step. The die then exceeds the
frozen outline of 36,683 um2, so the ``die_area_um2`` goal fails on this
design until the floorplan holds the outline of the freeze.

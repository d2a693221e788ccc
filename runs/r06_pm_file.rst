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

Bit-slice placement
-------------------

The slot map now names every lane register, with the accumulators and the
add-compare-select inputs, and places the two banks of the file with the lane
that reads them (the bit-slice placement note). We ran
``make -f flow/Makefile THREADS=4 chains`` on commit ``cd47970`` from
synthesis, then the slot check as ``ci-check`` runs it, detailed placement
with its slot check, and the timing of the add-compare-select loop in
OpenROAD on ``4_3_chains.odb``, loaded as the flow's stages load it (SS,
placement parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Shift chains (r04)
     - Ping-pong file (r06)
   * - slotted registers, groups
     - 2,252 (M1 to RS and the chains)
     - 3,458 in 10 groups
   * - worst slot distance
     - 0.625 um
     - 0.696 um after global and after detailed placement
   * - WNS / TNS at SS after global placement (stage log)
     - -103.5 ps
     - -39.9 ps / -1,006.9 ps
   * - worst add-compare-select path at SS
     - +103.8 ps after repair
     - +207.4 ps after the scan chains, none of 1,536 endpoints below 100 ps

From the tools::

    bit-slice placement: 3458 registers in 2 lanes, of which 1536 path-metric registers
    check_slots: 3458 registers in 10 groups, worst 0.696 um, 0 over 1.0 um or missing
    wns max -39.90
    tns max -1006.94
    acs loop: 1536 endpoint pins, worst slack 207.4 ps, 0 below 100 ps, 0 negative

The worst loop path runs from a bank 1 register of lane 1 through its read
select (NOR2, OR4, NOR2, NAND2, 100 ps), the lane's adds and carry-save
compare (about 320 ps), the select and the warm-up multiplexer back into
bank 0, 728 ps in all. The excerpts are ``reports/r06_acs_loop_placed.txt``
and ``reports/r06_slots_placed.txt``. The worst path after global placement
still runs from the sample banks' read registers into the lanes' M1 registers.
After the scan chains are stitched, the stage logs' WNS (-438 ps at detailed
placement) comes from the freed ``scan_en`` to ``scan_out[16]``, a path that
exists only in the flow, and the worst path of ``core_clk`` is -42.9 ps, from
a read-crossbar select register into lane 1's M1 registers.

To see the slot map follow a change of LANES, we took a copy of commit
``66828bc`` with LANES = 4 through the bit-slice stage in a separate build
folder. Synthesis gave 106,318 cells, and the script slotted 5,112 registers
in four lanes of a quarter of the width each (894 a lane and 384 path-metric
registers a lane). It warned that ``m1_half_q``, ``m2_half_q`` and
``cp_half_q`` match nothing, since those registers exist at LANES = 2 only::

    [WARNING FLW-0055] no register matches the operands m1_half_q m2_half_q cp_half_q
    bit-slice placement: 5112 registers in 4 lanes, of which 1536 path-metric registers

``signoff run signoff/bcp.toml --early build/flow/4_2_global.odb`` passes
(lock, placement, exceptions, constrained, sdc). ``--only gatesim`` passes all
ten runs on the synthesized netlist from three random starts and from all ones,
which covers the write clock gates behind the file's own gate. Its half on the
final netlist could not run, since this design has no final database yet, so
the check as a whole fails::

    pass synth/test=bmu,seed=4 passes from seed1, seed2, seed3, ones
    error final/build files.odb: there is no file build/flow/final.odb
    ERROR gatesim      10 of 11 items passed, 113 s

Not run: repair, the clock tree, routing and sign-off on this design, the flow
past the bit-slice stage at LANES = 4, and the IR drop with the workload. The slot checks after repair,
the clock tree and global-route repair were written in this change and have
not run yet.

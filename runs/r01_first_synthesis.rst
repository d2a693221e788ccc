r01: first synthesis and the choice of LANES
=============================================

The first synthesis of the full RTL ran the flow's synthesis script
(``flow/synth.tcl``, ASAP7 SS Liberty, delay-mapped ABC, hierarchy kept for
the units) at both lane counts, on commit ``e0ce776``. Cells were counted
from the written netlists, every uniquified module once.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Without buffers and ties
     - Flops
     - Area with macros (um2)
   * - 2
     - 79,148
     - 73,443
     - 9,961
     - 17,995
   * - 4
     - 107,188
     - 99,970
     - 11,470
     - 22,639

Yosys's hierarchy report at LANES = 2::

     78182  1.8E+04 bcp
     15363 1.73E+03 bcp_lane$bcp.gen_lane[0].u_lane
     15469 1.74E+03 bcp_lane$bcp.gen_lane[1].u_lane
     14887 1.74E+03 bcp_bmu$bcp.u_bmu
      4960  599.894 bcp_agu$bcp.u_agu
      3859   413.78 bcp_xbar_rd$bcp.u_xbar_rd
      3185  462.711 bcp_pm_file$bcp.u_pm_file

Both counts lie well above the plan's 51,000. The plan compares the synthesis
count with about 50,500, so LANES = 2 (73,443 or 79,148) is nearer than
LANES = 4 (99,970 or 107,188) by either count, and LANES = 2 was set.

Diagnosis. Three things account for the excess over the plan:

- Each lane synthesizes to about 15,400 cells against 6,500 planned. The
  four multipliers take about 3,400 cells and the add-compare-select about
  1,600 in a plain mapping; the delay-driven mapping with buffering adds the
  rest.
- ASAP7 flops that have a scan twin give only QN, so synthesis puts an
  inverter behind most of the 9,961 flops (11,183 INVx1 cells).
- The bit-manipulation unit came to 14,887 cells against 3,500, because
  encoding with any puncturing mask at 32 input bits a cycle needs up to 96
  output bits a cycle to be packed.

The area, not the count, sizes the die: at 56% utilization the LANES = 2
netlist needs about 32,100 um2 of core, close to the plan's 200 x 154 um.

At LANES = 2 this synthesis removed twiddle tables 2 and 3, since only tables
0 and 1 were read. The next commit lets lane l read tables 2l and 2l + 1 in
alternate cycles, so all ten macros stay in the netlist.

LANES = 2 run of the bench (design review DR-8)
-----------------------------------------------

Before LANES was set, the bench and the model's cases ran at LANES = 2
outside the sign-off bench (``tb/run_bench.sh --lanes 2``). All ten runs
passed once two address-generator faults had been fixed (a step counter that
overflowed at 1,024 acs steps, and a word index that wrapped on a cmac of 512
words). The workload run printed::

    FIGURE lanes 2
    FIGURE fft2048_cycles 5727
    FIGURE trellis_step_cycles 8.0000

which scale to 2,863.5 cycles and 4.0 cycles at four lanes, within the
2,950 and 4.05 of the specification.

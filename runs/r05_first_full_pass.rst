r05: first full pass, RTL freeze
================================

The frozen RTL (commit ``118590b``) was taken from synthesis through scan
stitching, clock trees, global and detailed routing, antenna checks, fill and
the GDS, and then through the whole sign-off run and our own checks. It ran as
``make signoff`` in a fresh clone with an empty build folder, on 8 threads.
Four flow scripts that the run had not reached yet were corrected while it
ran, each in a commit of its own before its stage started: the scan-enable
budget after the tree (``7c64a91``), the route stage's layer flags
(``30e2751``, which stopped the first attempt at the route stage), the fill
masters and the hold-buffer count (``be42523``), and the order of the checks in
``make signoff`` (``89ffbf5``). The stages before each correction were not
touched by it. The flow's figures below are those of commit ``bf75242``; the final stage was
run again at ``c684f60`` (see Sign-off).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 144
     - 78,368 cells (16,898 buffers, inverters and ties)
   * - floorplan, grid, scan flops, slots
     - 173
     - die 217.728 x 168.480 um, 56.1% planned
   * - global placement
     - 874
     - WNS -43 ps (placement parasitics)
   * - scan chains
     - 17
     - 16 chains of 617 to 618 flops on ``core_clk``, one of 103 on ``hclk``
   * - detailed placement, repair
     - 168
     - 59% utilization
   * - clock trees
     - 100
     - SRAM clock pins on the leaf of 8 to 11 of their input registers
   * - hold repair after the tree
     - 370
     - 8,274 hold buffers, +2.9% area, worst hold -147 ps before (SI pins)
   * - global route and repair
     - 1,459
     - overflow 0 (26.1% of resources), 476 more hold buffers
   * - detailed route and antennas
     - 6,235
     - 0 violations after 7 iterations (18,615 after the first), 0 antenna
       violations, 622,635 um of wire, 862,372 vias
   * - fill, final, GDS
     - 256
     - 105,795 fillers and decaps; 88,917 cells

The detailed router took 104 minutes at 27 GB, most of it in the first two
iterations. Short excerpts are in ``reports/r05_flow.txt`` and
``reports/r05_own_checks.txt``.

Timing in the flow and in sign-off
----------------------------------

Before the tree the worst path of every stage was one that only the flow
sees: the freed ``scan_en`` through the gate of ``scan_out[16]``, an
``hclk`` port, bound by the crossing's 1 ns maximum delay (-371 ps at
placement, -554 ps at global route). Repair spent its moves on it, so the
global-route setup figure (TNS -27 ns) overstates the real paths. The final
stage excludes that path. After routing, the flow's own final report
(its extraction, one RC model for both corners) reads setup WNS +182.0 ps at
SS and hold -11.7 ps at SS and -28.5 ps at FF, where sign-off reads setup
-179.6 ps at SS and hold -4.0 ps at FF. The cause of the 360 ps difference
in setup has not been found, so the flow's final timing is not trusted and
every timing figure in the documents is sign-off's.

Clock tree
----------

Our script (``scripts/clock_tree.tcl`` on the final database and the flow's
SPEF) gives core_clk at SS 240.6 to 342.3 ps of insertion (mean 275.9) with
101.7 ps of skew, and 141.1 to 226.0 ps with 84.9 ps at FF. hclk has 74.3 to
82.0 ps with 7.8 ps. The insertion is within the plan's 350 ps and the skew
twice its 50 ps. The latest sinks are the sample-stream registers on the west
edge, the earliest the path-metric file and the bit-manipulation registers
behind their clock gates. The tree builder balances gated and free branches
only coarsely.

Hold buffers (DR-11)
--------------------

The final database holds 8,750 hold buffers, 2,657 of them on SRAM inputs,
against the plan's 2,500 in all. Most of the rest sit on the scan hops
between flops of different branches of the tree (the worst before repair,
-147 ps, was an SI pin) and on the input ports, whose fast-corner budget the
flow gives as one number for both corners. Cells after the tree and repair
are 88,917 without taps and fillers, against 78,368 at synthesis and the
plan's 53,000.

Sign-off
--------

The whole run (``signoff run signoff/bcp.toml --record``, every group, both
modes, SS, TT and FF) took 28 minutes on 10 cores and ended SIGNOFF FAIL:
19 checks passed, routing, ir, drc, lvs, clocks and electrical failed, and
rtl and slack were open under their rows.

.. list-table::
   :header-rows: 1

   * - Class
     - First run
   * - setup at SS
     - -179.6 ps, 385 of 21,241 endpoints, TNS -24.0 ns; bank read register
       ``u_bank0/rdata[22]`` through the read crossbar to
       ``gen_lane[0].u_lane/m1_carry[3][20]``
   * - hold at FF (both modes)
     - -4.0 ps, 6 endpoints, SRAM write-data pins of ``u_bank3``
   * - slew, capacitance
     - 113 pins over 320 ps at SS (worst 427 ps), one pin 0.2 fF over
   * - port buffers
     - 40 inputs meet logic without a buffer
   * - clocks
     - tree and clock slew pass (51 ps at TT); core_clk port registers up to
       64.6 ps from their mean at SS against 50 ps, 77 of 298
   * - ports, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - IR drop (workload ``test=workload,seed=1``, bump points of ``[power]``)
     - 2.93% on VDD, 2.50% on VSS, against 3%: pass (the pending row was
       removed)
   * - power
     - 89.96 mW at TT on the workload
   * - routing
     - 0 opens, 0 shorts; Min_Area on M2 to M6 (25,469), corner spacing on M2
       to M6 (7,506), end-of-line rules (24)
   * - DRC (75 of 374 windows)
     - V1.M2.EN.2 26,307, M3.S.6 1,594, M2.S.6 180, V1.S.3 22, M4.S.2 4,
       M2.S.2 2; 9 M2 shapes of the database missing from the GDS
   * - LVS (connectivity, no device deck for the kit)
     - the 9 missing shapes; shorts, opens, ports and wells pass
   * - antenna
     - not applicable, the kit has no antenna rules
   * - crossings, structure, equiv, size, gatesim, bench, coverage, mutants,
       goals, design, placement, grid, macros
     - pass
   * - rtl
     - open (tool row): 943 registers unpaired after stitching

The routing note gave the cause of Min_Area and of the shapes missing from
the GDS: ``extract_parasitics`` drops the router's patch wires, and the final
stage had extracted before it wrote the database and the DEF. The final
stage now writes first and extracts afterwards (``c684f60``), and the
second ``make signoff`` rebuilt only the final stage and the GDS.

The second ``make signoff`` (``c684f60``) rebuilt the final stage and the GDS
and ran the whole sign-off again. With the patch wires kept, routing passed
(0 violations of the LEF's rules, 0 opens, 0 shorts, nothing above M7), LVS
passed (connectivity of the GDS, every port labelled, no n-well without a
tap), and the DRC deck found nothing in the rules it judges on 75 of the
die's 374 windows (37,321 markers lie in 16 rules that stock blocks break
too). Every other figure was unchanged. That run ended SIGNOFF FAIL only on
the rows for routing and DRC, which no longer had a miss, so they were
removed (``e02a4db``), and the third ``make signoff`` ran the sign-off
command once more on the same layout.

The third ``make signoff`` (``e02a4db``) found the flow up to date, ran the
sign-off command with ``--record`` and the own checks, and wrote the Liberty
views. It ended::

    SIGNOFF OPEN bcp (not signed off): 23 passed; open: rtl, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    own checks passed: floorplan reset_sim reset_sim_rtl scan_flush slots slvt_share utilization
    own checks missed: clock_tree (exit 1)

``runs/signoff.csv`` holds that run's figures, and
``reports/r05_signoff.txt`` is an excerpt of its report. ``.ci/run`` passed
afterwards in a fresh clone of ``88a8017`` with an empty HOME (``ci: 6
passed, 0 failed``). ``lock`` is not applicable in
a clone that has no locked copy beside it, ``antenna`` because the kit has no
antenna rules.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush (``scripts/scan_flush.py``, Icarus, final netlist)
     - pass: 17 of 17 chains intact, 9,983 flops, 1,277 shift cycles
   * - four-state reset simulation (``scripts/reset_sim.sh``)
     - pass on the RTL and the final netlist: 23 control outputs known
   * - bit-slice slots after routing (``scripts/check_slots.py``)
     - pass: 2,252 registers, worst 0.625 um
   * - utilization (``scripts/utilization.py``)
     - pass: 56.12% planned, 61.64% final
   * - SLVT share (``scripts/slvt_share.py``)
     - pass: 3.54% of 88,917 cells
   * - floorplan and scan targets (``scripts/check_floorplan.py``)
     - pass: 0 misses, 17 chains on one clock each
   * - clock insertion and skew (``scripts/clock_tree.tcl``)
     - miss: core_clk skew 101.7 ps at SS against 50 ps

What was not run or not checked
-------------------------------

- The flow repaired setup after the tree only at global route and with a
  bounded number of moves. With propagated clocks each move re-timed the whole
  design, and ten minutes gave fewer than ten moves.
- The clock script reads the flow's extraction, one SPEF for both corners,
  not sign-off's.
- The scan flush is zero-delay and checks connection and order only.

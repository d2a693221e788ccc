Amravati-BCP design review
==========================

The plan was reviewed against the requirements by reading and calculation
before design work started, and again for the cases listed under the second
review. Each row gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``), flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The lane multiplies before it adds, which is decimation in time, but
       the plan called the FFT decimation in frequency. With N = 64 and only
       x[33] = 0.5 the data path gave X[0] = 0.498 - 0.049j.
     - High
     - Decimation in time with natural-order input and bit-reversed output,
       spans N/2 down to 1, twiddle ``bitrev(g) x S``.
     - ``model/check_fft.py`` against a floating-point DFT, N = 64 to 2,048
       both directions; ``test_model.py::test_dr1_single_sample``;
       bench ``test=fft_small`` and ``test=workload``
   * - DR-2
     - 32-bit host writes rewrote whole twiddle and descriptor rows, since
       those macros have no write mask.
     - High
     - The target stages a whole row and writes it with the last word, in
       ascending order only. Narrower accesses get ERROR.
     - bench ``test=ahb_errors`` (word-by-word programming, read-back, byte
       and halfword ERROR); every case run programs word by word
   * - DR-3
     - Full-scale values wrapped in the lane: ``(-1 - j)^2`` in the MAC, the
       butterfly ``a = -1``, ``b = -1 - j`` at W^256, and W^511 negated in the
       inverse FFT.
     - High
     - Two guard bits in CP and BF, saturation only in RS and the
       accumulator, twiddle entries within plus and minus 32,767.
     - bench ``test=fullscale`` bit-exact against the model (the butterfly at
       W^256 with operands at plus and minus 32,767, since a = -1 with
       b = -1 - j cannot reach that twiddle inside a real FFT);
       ``test_model.py`` full-scale tests on the exact values
   * - DR-4
     - Ports accepted transfers while their logic was in reset.
     - High
     - ERROR responder without reset state on ``hclk``; ``s_in_ready`` and
       ``r_out_valid`` gated by the raw core reset.
     - bench ``test=core_reset`` and ``test=hclk_reset``
   * - DR-5
     - Static IR drop over the SRAM row came to about 4% with one source
       point per bump.
     - High
     - Bumps modelled as points on the M9 straps under a 16 um pad, M8 and
       M9 widest over the north band, IR run at placement.
     - IR estimate at placement (``runs/r03_ir_placement.rst``, 12.5% with
       default activity); sign-off ``ir`` on the routed design with the
       workload's activity in ``runs/r05_first_full_pass.rst``: 2.93% on VDD
       and 2.50% on VSS, pass
   * - DR-6
     - A reset of one side during a crossing returned zero with OKAY or wrote
       zeros to descriptor 0.
     - Medium
     - Hold registers without reset, read data captured on the ``hclk``
       side, reset state passed across, restart only when request and
       acknowledge are low.
     - bench ``test=crossing_reset``
   * - DR-7
     - Clock gates closed during reset kept gated units in a random state.
     - Medium
     - Gates open while their domain's reset is asserted.
     - sign-off ``gatesim`` (random starts, synthesized and final netlist);
       four-state reset simulation ``scripts/reset_sim.sh`` on the RTL and the
       final netlist in ``make signoff`` (r05, pass); bench
       ``test=core_reset`` (kernel started in the first cycle after reset)
   * - DR-8
     - The sizing rule could choose LANES = 3.
     - Medium
     - LANES is 2 or 4; LANES = 2 has an 8-cycle trellis step and gathers
       half words.
     - ``tb/run_bench.sh --lanes 2`` outside the sign-off bench before LANES
       was set, recorded in ``runs/r01_first_synthesis.rst``; the sign-off
       bench now runs at LANES = 2 and ``tb/run_bench.sh --lanes 4`` keeps
       four lanes tested
   * - DR-9
     - The modulo compare was bounded on the metric spread, not on the
       candidate difference.
     - Medium
     - Branch metrics at most 168, so candidates differ by at most 1,176
       (2,032 from a known start).
     - model assertion on every candidate pair; bench ``test=fullscale``
   * - DR-10
     - The configuration memory's pin edge and height did not fit the south
       band.
     - Medium
     - South-west corner in MY, 20 um blockage along its pin edge, lane 0's
       slots folded around it.
     - ``scripts/check_floorplan.py`` in CI; ``scripts/check_slots.py``
   * - DR-11
     - SRAM hold buffers were missing from the cell budget.
     - Medium
     - SRAM clock pins share a leaf with their input registers; 2,500 hold
       buffers budgeted.
     - ``flow/cts.tcl`` hangs each SRAM clock pin on the leaf of its input
       registers; the final report of r05 counts 8,750 hold buffers, 2,657 on
       SRAM inputs, against the 2,500 budgeted (open, most of the rest are on
       scan hops and input ports); sign-off hold at FF -4.0 ps on 6 SRAM
       write-data pins (open)
   * - DR-12
     - The add-compare-select loop missed 1 ns in an all-LVT estimate.
     - Medium
     - Compare on ``(pm_a - pm_b) + (bm_x - bm_y)`` beside the adds, SLVT
       allowed in the loop.
     - Placed timing at SS, worst add-compare-select path in
       ``runs/r04_bitslice_all_stages.rst``; sign-off slack on the routed
       design in r05, whose five worst setup paths run from the bank read
       registers into the lanes' M1 registers

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The AHB side sampled the core's asynchronously asserted reset state
       as data in several flops, so a read could end OKAY with invalid data
       or hang. The core side had the same fault with ``hresetn``.
     - High
     - Each side's reset state is a flag set by its pin and cleared four
       cycles after release, passed through two flops for assertion and
       release.
     - bench ``test=core_reset``, ``test=hclk_reset``,
       ``test=crossing_reset``; sign-off ``crossings``
   * - DR-14
     - A host write to the configuration memory and a descriptor fetch could
       meet in one cycle on the single port; twiddle reads by an FFT the
       same.
     - High
     - Fetch first, host access in the next free cycle, acknowledge after the
       access. Twiddle window answers ERROR while a kernel runs.
     - bench ``test=config_collision``; ``test=ahb_errors`` (twiddle while
       busy)
   * - DR-15
     - With 12-bit metrics and a branch-metric range of 292, a known start
       biased by 6 x 292 overflowed the compare (2,190).
     - High
     - Branch metrics limited to 168 by clipping soft values, other states
       start at 1,024.
     - model assertion; bench ``test=fullscale`` (known start, full-strength
       zeros)
   * - DR-16
     - A single-word host write to a descriptor or twiddle row corrupted the
       row from stale staging, or was lost with OKAY.
     - High
     - Words of a row accepted only in ascending order from word 0; any other
       write gets ERROR and discards the staged words.
     - bench ``test=ahb_errors``

Changes after the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The 2 x 64 ping-pong path-metric file puts a 4:1 read select (8:1 at
       LANES = 2) and the bank choice into the one-cycle add-compare-select
       loop, and an enable multiplexer in front of each of its 1,536
       registers. The shift chains first used in its place did not have the
       structure that the requirements give.
     - Medium
     - Ping-pong file with the requirements' shuffle. Bank and cycle selects
       are registered one-hot a cycle early, so the read select is one AND-OR
       of 8 registers (16 at LANES = 2) on the data alone. Each group
       written in one cycle is loaded through an enable from the registered
       write select. A clock gate for each group, tried first, nested under
       the file's own gate and took the clock tree to 420 ps of insertion
       (run r10). A warm-up step writes the start metrics.
     - bench ``test=workload``, ``test=fullscale`` and ``test=bmu`` (acs at
       rates 1/2 and 1/3, known and unknown start, near ties) at LANES = 4
       and 2; sign-off coverage and mutants; placed timing of the loop in
       run r06

Closure
-------

Findings of the closure runs, each against the flow or the clock plan rather
than the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The flow's final report and its Liberty views timed the routed design
       without wires: ``extract_parasitics`` was never followed by
       ``read_spef``. The report read setup +182 ps at SS where sign-off read
       -179.6 ps, and 90,147 of 90,321 drivers had no parasitics.
     - High
     - ``annotate_extraction`` extracts, writes the SPEF and reads it back
       for each corner, in the final stage, the views and the ECO stage.
     - run r07: the worst path equal to sign-off's line by line, setup
       -179.6 ps and hold -4.0 ps in both
   * - DR-19
     - The tree builder left the branches behind clock gates (path-metric
       file, BMU, lanes) about 30 ps early and the SRAM clock pins up to
       60 ps late, 110 ps of skew at SS. Setup on the bank-read to M1 paths
       lost 71 ps to it. ``-balance_levels`` changed nothing, and dummy loads
       stop the tree builder (CTS-0118).
     - High
     - ``flow/clock_balance.tcl`` after the tree: each SRAM leaf moves 80%
       of the way to its pin, then delay buffers go in front of each subtree
       that arrives early, from the root down, in three passes. Replaced
       after r12 (DR-32).
     - run r09 (110.5 to 48.9 ps at placement on the frozen RTL); run r10
       and ``scripts/clock_tree.tcl``
   * - DR-20
     - The flow gave every -min input delay the fast corner's mean clock
       arrival, also at SS, where the registers are clocked about 125 ps
       later. Hold repair buffered every input port against a miss that only
       the flow saw, and the buffers then cost setup at SS.
     - Medium
     - Hold repair reads the budgets with reference pins
       (``flow/budgets.tcl``), right at each corner. Setup repair keeps the
       numbers. The final report reads hold the same way since run r11.
     - run r09: 5,634 hold buffers against 6,030 with numbers on the same
       tree; final report of run r11
   * - DR-21
     - Scan chains stitched by location before the tree joined flops on
       different leaves at almost every hop, so skew between leaves turned
       into hold buffers (1,327 on scan hops in r07).
     - Medium
     - The tree stage reorders each chain by leaf: leaves in a serpentine of
       their centres, each leaf's flops together, the last flop kept. 1,702
       hops between leaves remain in 10,556 flops.
     - run r10 final report (hold buffers by class); scan flush
   * - DR-22
     - Forty inputs met logic without a port buffer. Repair could also take
       a port buffer out again, and a dont_touch port buffer stopped hold
       repair at its port (RSZ-3009).
     - Medium
     - ``buffer_ports`` on every input and output before repair, and setup
       repair without buffer removal from then on.
     - run r10 sign-off electrical
   * - DR-23
     - In the flow, ``scan_en`` reaches the scan-out ports through the
       gates that hold them low, a path that both sign-off modes disable.
       Repair chased it at -545 ps in every stage.
     - Low
     - False path from ``scan_en`` to ``scan_out`` in the flow's own
       constraints, next to the freed ``scan_en``.
     - run r09 stage logs
   * - DR-24
     - The floorplan sized the core from the synthesized netlist, so the
       path-metric file's 277 um2 grew the die to 37,632 um2 past the frozen
       36,683 um2.
     - High
     - The core comes from the settings (213.408 x 164.160 um), and the
       floorplan check holds it to them.
     - run r10 sign-off goals (``die_area_um2``)
   * - DR-25
     - A setup move re-times most of the design on the closing netlist and at
       global route: one pass over 354 endpoints gave fewer than 400 moves in
       25 minutes, against about 1,100 moves in 287 s on the frozen netlist
       at placement. A profile shows the time in the timer's search (tag and
       tag-group matching), not in the moves. The cause is common clock path
       pessimism removal (CRPR) on the propagated tree, under which each
       launching clock pin carries tags of its own. On r12's tree the timer
       holds 86,472 tags in 63,389 groups with CRPR and 1,168 in 21 without
       it, and both read the same worst slack (-100.25 ps). Before the tree
       the clocks are ideal and CRPR has nothing to track, which is why the
       frozen netlist repaired fast at placement.
     - High
     - Setup repair after the tree, and at global route in two passes, runs
       with CRPR off. CRPR only gives credit, so repair without it is
       pessimistic, never optimistic (1,213 violating endpoints against 598
       on r12's tree). Hold repair, the ECO and every report keep CRPR on.
     - ``runs/reports/crpr_tags_probe.txt`` (``scripts/crpr_tags.tcl`` on
       r12's tree): with CRPR off, 2,100 iterations and a threshold pass in
       144 s took setup from -100.25 to +0.06 ps; with CRPR on, 90
       iterations took 8.1 minutes (-80.4 ps). Run r13: after the tree, -67.3
       to +0.1 ps in a 454 s stage
   * - DR-26
     - The ECO extracted the routed database in its own session and then
       rerouted the nets it had changed. The router reported 1,041,089
       violations at half of its first pass. Extraction rewrites the
       database's wires (it also dropped the router's patch wires).
     - High
     - The wires are extracted in a stage of their own
       (``flow/extract.tcl``), which writes no database. The ECO reads that
       SPEF and routes on the database as the router left it. On r10's
       routed design the first pass then left 9,732 violations and the
       second 447.
     - ECO on r10's routed design; ECO stage of run r11 (0 violations)
   * - DR-27
     - The scan-chain reorder after the tree connected each chain's first
       flop to the port's own net, ahead of the port buffer. ``scan_in[1]``
       met a flop without a buffer. The other chains met a hold buffer
       there, and their port buffers were left without a load.
     - Medium
     - The reorder starts each chain from the net that fed its old first
       flop. The ECO also buffers any input that still meets logic.
     - run r11 sign-off electrical (port buffers)
   * - DR-28
     - Moving each SRAM leaf buffer 80% of the way to its macro's clock pin
       left the registers on the same leaf about 50 um away. Nine write-data
       registers of ``u_bank0`` saw 63.5 ps of clock slew at TT, against
       60 ps.
     - Medium
     - The ECO reads every clock pin's slew at TT and sizes up the leaf
       driver of any pin over 55 ps (in r11, ``u_bank0``'s leaf to BUFx12f
       and ``u_bank3``'s to BUFx10).
     - run r11 sign-off clocks: 54.7 ps at TT
   * - DR-29
     - The ECO's detailed route stopped in its second iteration because a
       pin of a cell that the ECO had not touched had no access point
       (DRT-1231 on ``u_ahb/hold_addr[2]``, SE pin).
     - Medium
     - The ECO reads the pin from the router's log, takes the wires off that
       cell's nets and routes again, up to three times.
     - ECO on r10's routed design (the stop). The route of run r11 did not
       stop, so the retry has not yet run.
   * - DR-30
     - The ECO timed the nets that it rerouted on placement estimates, with a
       setup margin of 5 ps. In r11 it read +5.3 ps at SS, and the
       extraction after its route read -18.9 ps on the bank-read to M1 path.
     - High
     - The ECO's setup margin is 25 ps (``ECO_SETUP_MARGIN_PS``), the error
       seen in r11. After r12, cells on nets longer than 50 um
       (``ECO_LONG_NET_UM``) also keep their size during sizing, since r12's
       error came from a cell at the end of a 149 um net that the ECO sized
       up.
     - ECO on r11's routed design through legalization: sizing reached
       +25.6 ps. Run r12: sizing stopped at -1.2 ps (RSZ-0062), and extraction read
       -85.6 ps, through a buffer of a large net that the ECO had sized up
       and rerouted. A wider margin does not cover the error on long nets
       (still open). With long nets kept, the ECO on r12's routed design
       reached -31.1 ps on estimates through legalization (13,138 cells kept,
       992 nets to route); not yet routed or extracted.
   * - DR-31
     - ``repair_design`` in the ECO left 12 pins over the 320 ps slew limit
       at SS, and reported none left. Each was behind an x1 or x2 driver on
       an extracted net of 35 to 66 um (``u_xbar_wr/aux_q[45]``, D pin,
       358.3 ps behind an OR3x1 on 25 fF).
     - Medium
     - After ``repair_design`` the ECO reads the timer's slew checks with
       the limit lowered by ``ECO_SLEW_MARGIN`` (10%). The driver of each
       pin goes one size up, and a register, a macro or a cell with no
       larger size gets a BUFx4 half way to the pin. Three rounds.
     - ECO on r11's routed design: 12 pins to 0 after one round (8 drivers
       up). Run r12: 35 pins after ``repair_design`` to 7, and 2 at sign-off, both
       at the input of a buffer that the ECO had sized up.
   * - DR-32
     - The clock balancer counted a negative number of delay buffers for a
       subtree that ended after the insertion target, and passed it down as
       a negative shift. The register tree, whose SRAM leaves came at 353.6
       ps (r11) and 363.0 ps (r12), then made each of its subtrees look a
       step or two early, and each got up to two BUFx2. These take 20 to
       27 ps at SS, not the 14 ps step. In r12 the tree came out at 291.2 to
       375.8 ps after balancing. The bank-read registers of r11's worst path
       launched 72 ps after the lane registers that captured it.
     - High
     - Buffer counts stop at zero, and the step is 22 ps and then the mean
       of the buffers placed. The window is fixed in the first pass. Early
       registers on a net that also drives subtrees get a delay buffer of
       their own. Each SRAM clock pin gets its own driver beside the pin, fed
       from its leaf's input, and late leaves move to a copy of their
       branch's driver placed half way to them. Every change is legalized
       before it is timed.
     - ``scripts/clock_tree.tcl`` from r12's placement after the tree's hold
       repair: skew 86.4 to 33.4 ps and insertion 378.5 to 326.2 ps at SS,
       setup WNS -100.3 to -67.1 ps, hold buffers 5,838 to 4,369. At global
       route the estimate reads 95.3 ps of skew (97.5 with the old
       balancer), late at the bank0 SRAM and twiddle0. Run r13, routed: our
       clock script reads core_clk insertion 311 ps and skew 44 ps at SS
       (183 and 26 ps at FF), and sign-off's clocks check passes.
   * - DR-33
     - Every setup miss of r11 and r12 ends at a lane's M1 register. M1
       held the read crossbar's select and wire, the Booth rows and all
       four carry-save levels down to two rows, and M2 held only a 32-bit
       add. In r12 the lane's share of the worst path was about 490 ps.
     - High
     - M1 keeps four rows a product after two carry-save levels
       (``m1_sum_low``, ``m1_carry_low``, ``m1_sum_high``,
       ``m1_carry_high``), and M2 does the last two levels and the add. The
       results and every cycle count are unchanged. The new rows are slotted
       where the old sum and carry rows were.
     - Global placement on the flow of r13: worst SS setup -33.5 to +6.1 ps
       (34 of 480 M1 endpoints failing to 0 of 716), worst M2 endpoint
       +341.9 ps; synthesized utilization 57.80% to 57.21%; bench at LANES =
       2 and 4, coverage and mutants pass. It stayed off main at first, because run
       r13 met setup without it (+27.0 ps at SS). With the write gates of
       DR-35 it went through run r14 (``2ffc537``, kept off main with the
       write gates): no setup violation after placement and repair, 0 router
       violations after the detailed route; the run stopped in the ECO
       (DR-37). Run r16 finished that layout and signed it off (setup
       +6.9 ps at SS), and the split is on main since
   * - DR-34
     - Setup read +0.1 ps on placement estimates after the tree and -279.4
       ps once global route had run (r13). The crossbar's nets to the lanes
       came out at about twice the capacitance of their estimate: the net
       of ``place4164`` into lane 0 went from 19.3 fF to 39.1 fF, and its
       load from 57 to 164 ps. Why the routed nets carry that much is not
       known in detail. The register tree's first
       branch took 19 ps more on its routed wires, and the bank-read
       registers launched 62 ps after the lane registers that captured them
       (32 ps on the estimate).
     - High
     - Global route takes the worst 10% of nets by slack first
       (``-critical_nets_percentage 10``) and assigns layers by resistance
       (``-resistance_aware``).
     - Global route of r13's tree in a side build: setup after global route
       -279.4 to -47.8 ps, the stage's end 0.0 ps against -128.7 ps (TNS 0
       against -14.2 ns), 31 hold buffers against 298, overflow 0, 789 mm
       of wire against 812 mm. With critical nets first alone, the repair
       read the same figures as without either option, to the last digit, so
       the gain is the resistance-aware layers. Run r13 routed with it: the
       ECO started from -11.8 ps at SS after extraction (r12: -173.1 ps), and
       sign-off read +27.0 ps
   * - DR-35
     - The synthesized netlist fills 57.80% of the frozen core against the
       56% +- 0.5 of the requirements (r13). The ping-pong path-metric file,
       which came after the freeze, loads each of its 1,536 metric bits
       through an enable: a NOR2 and an AO21 a bit, 302 um2 of its
       1,010 um2.
     - Medium
     - Each write group of the file (one bank, one cycle of a step) gets a
       clock gate of its own beside the file's gate, fed from the ungated
       clock and enabled by the registered write select and the file's run
       enable, so the metric registers need no multiplexer. With the lane
       split of DR-33. Both came from ``2ffc537`` and are on main since run
       r16 signed them off.
     - Synthesis of run r14: the file 1,009.9 to 708.3 um2, the netlist
       57.80% to 56.36% of the core (the lane split alone 57.21%),
       ``scripts/utilization.py`` passing; bench at LANES = 2 and 4,
       mutants, coverage and ``tb/unit/core_run.sh`` at LANES = 2 and 4
       pass on that RTL. Run r16 routed it and signed it off (sign-off
       command PASS with ``--release``); ``scripts/utilization.py`` on its
       final database: 56.36% at synthesis, 61.21% final
   * - DR-36
     - The final report of r13 counted 5,621 hold buffers against about
       2,500 planned (DR-11), 3,775 of them as functional. The tree stage
       of r14 put in 4,925.
     - Medium
     - Cause, from r14's tree database before hold repair
       (``scripts/hold_causes.tcl``): of 1,595 endpoints under the 5 ps
       margin at FF, 1,242 are SRAM inputs, 285 scan-in pins and 68
       functional. Every macro input has a flat 50 ps hold time in the
       macros' one Liberty at every corner, and on the worst pin the
       macro's clock arrives 49.1 ps after its input register's at FF, on a
       branch that the balancer had made for late leaves
       (``runs/reports/r14_hold_sram_path_ff.txt``, slack -44.3 ps). Repair
       used BUFx2, about 10 ps a stage, and put many buffers in front of
       the register's QN inverter, which the final report classed as
       functional. The report now follows buffers and inverters to the far
       end. Hold repair with the kit's delay cell HB4xp67 is on
       ``5d9ee41`` (``hold_cells`` in ``flow/budgets.tcl``), not on main.
     - Tree stage of r14: 4,504 of its 4,925 buffers reach SRAM inputs.
       With HB4xp67 (run r15), 1,833 buffers mend the same 1,595 endpoints
       and the area after the stage is 21,146 um2 against 21,318; global
       route 0 overflow. Not routed: the macro clocks that arrive after
       their registers are not changed
   * - DR-37
     - The ECO of r14 repaired FF hold to its 12 ps margin with 922
       buffers (r13: 45), legalized 1,463 cells into the routed design and
       routed the 2,925 nets on them again. That route went from 8,227 to
       558 violations and then stopped in its third iteration on a pin
       without an access point (DRT-1231, ``u_bmu/u_fifo/entry_q[3][121]``
       pin D). The stage cleared that cell's nets and routed again from
       the wires that the stopped attempt had left: the second attempt read
       505 violations where the first had read 0, and held exactly 505 from
       its fifth iteration to its 65th, so the flow stopped.
     - High
     - After its edits the ECO clears the wires of every signal net and
       routes the design again in full from the global route's guides, as
       the route stage does, so that no attempt starts from another's
       wires. If the router stops on a pin without access, every wire is
       cleared again and the route runs once more; a second stop ends the
       stage. Why the router found no access point on that pin in the
       incremental route is not known. A full route changes the wires of
       every net, so the ECO's own figures after it are estimates: in r16
       setup at SS came out 21.5 ps below the ECO's estimate.
     - Run r16 (``runs/r16_full_route_eco.rst``) on r14's routed database:
       the same edits (922 hold buffers, 1,463 cells legalized), 77,670
       nets routed again, 17,876, 2,246, 1,233, 60, 3, 1, 1 and 0
       violations, 0 antenna violations; after extraction setup +6.9 ps at
       SS and FF hold +3.4 ps (ECO estimates +28.4 and +12.0 ps)
   * - DR-38
     - Our clock script reads 61.2 ps of core_clk skew at SS on run r16
       against 50 ps (r13: 44 ps). The latest sink is the clock pin of
       ``u_bank0``'s macro, 12.0 ps after the latest register: its clock
       passes the balancer's branch for late leaves (``clkbranch_26``,
       64.3 ps) and then a driver of its own (``clkmacro_1``, 52.6 ps),
       where the register leaf behind the same branch takes 42.0 ps.
       Without that pin the skew is 49.2 ps. The same late macro clock is
       a cause of the SRAM hold buffers of DR-36.
     - Medium
     - Three attempts, all on main since run r18. First (``e02f6aa``, in
       ``c0a6076``): the balancer feeds each macro pin's own driver one
       level above the leaf, so that the macro pins come early; they became
       the earliest sinks, and the skew sat at the limit (49.2 to 50.0 ps
       routed). Second (``c4aec10``): the ECO sizes the clock buffers of the
       latest sinks against the skew on the extracted wires; its gain was
       undone by the ECO's own full route, since a resized buffer moves and
       its nets are routed again (DR-40). Third (``f239970``): a stage after
       fill swaps buffers and clock gates on the latest sinks' clock paths
       to SLVT on the extraction of the filled design; a swap moves no cell
       and changes no wire, so the stage's figure is the final one.
     - Run r16 (``runs/reports/r16_macro_clock_ss.txt``). Run r17, first
       attempt alone: 48.0 ps at global route, 50.0 ps routed, 49.9 ps
       final, with broken scan chains (DR-39). Run r18
       (``runs/r18_chains_clock_swaps.rst``, ``runs/reports/r18_clock.txt``):
       49.4 ps at global route, 49.2 ps routed, 45.5 ps after the ECO's
       trim on the old wires, 54.2 ps on the first final database, and
       **37.1 ps** after the threshold-swap stage (8 swaps), on the final
       database that sign-off passed; FF 30.2 ps, insertion 310.5 ps
   * - DR-39
     - The flow reruns a stage when the content of its inputs changes, but
       the clock stage did not list ``flow/clock_balance.tcl``, which
       ``flow/cts.tcl`` sources, and the stages from the grid to the
       clock tree and from the detailed route to fill did not list the
       SDC, which ``flow/load.tcl`` reads in every stage. A change to
       either would have left those stages' databases in place. Found
       while preparing a change to the balancer after run r16.
     - Medium
     - Both are inputs of every stage that reads them
       (``flow/Makefile``). The clock stage also rewrote
       ``scan_chains.txt``, the list that the chain stage wrote and that it
       read, so a clock stage run again without the chain stage read the
       reordered list. Run r17 did that: its clock stage started from the
       reordered list on a database whose chains were still stitched by
       location, started each chain from the net that fed the listed first
       flop, and so joined 12 of 17 chains into loops and left their
       scan_in ports without a load. The chain stage now writes its own
       list, ``scan_chains_stitched.txt``; the clock stage reads it, checks
       that every listed flop is fed, through buffers and inverters, by the
       flop before it and the first by its scan_in port (FLW-0094 if not),
       and writes the reordered chains to ``scan_chains.txt``.
     - Read in ``flow/Makefile`` against the ``source`` and ``read_sdc``
       lines of every stage script. The check fails on r17's list against
       the repaired placement (8,443 scan inputs fed by another flop than
       the list says) and passes in run r18 on the chain stage's list,
       where every chain starts from its port buffer
       (``runs/reports/r18_chain_list_check.txt``). Run r17's layout keeps
       its broken chains and was never signed off
   * - DR-40
     - The ECO's full route changes the wires of every net, so what the ECO
       decides on the extracted wires before its edits holds only for edits
       that move no cell. In run r18 the ECO's clock trim read 45.5 ps of
       skew after resizing two clock buffers; on the final database the
       resized ``clkbuf_0_u_pm_file/write_clk[2]`` took 5.9 ps less, its
       clock gate 3.4 ps more, and the next buffer 7.1 ps more once its net
       was legalized and routed again, and the skew read 54.2 ps. The same
       route left four pins 0.4 to 3.9 ps over the 320 ps slew limit, which
       the ECO had repaired to a 10% margin on estimates, and sign-off's
       electrical group failed.
     - High
     - A stage after fill (``flow/route_swaps.tcl``, stage ``6_5_swaps``)
       reads the extraction of the filled design, made in a session of its
       own, and swaps cells to their SLVT twins: on the latest sinks'
       clock paths against the skew, and at the drivers of pins within 2%
       of the slew limit. Each swap is timed on that extraction and kept
       only if it gains and costs no WNS beyond the stage's floors. The
       final stage and sign-off read the same wires. The ECO's sizing
       trim was removed afterwards (DR-42). Still open: FF slew passes by 0.8 ps on one pin, whose driver's
       inputs the stage tried and did not keep.
     - Run r18: the first final database failed sign-off's electrical
       group (4 pins) and our clock script (54.2 ps); after the stage,
       SIGNOFF PASS with 30 checks, worst slew 319.2 ps at FF and 298.7 ps
       at SS, skew 37.1 ps, setup +13.4 ps at SS (+18.6 ps before the
       clock swaps), hold unchanged (``runs/reports/r18_clock.txt``,
       ``runs/reports/r18_flow.txt``)
   * - DR-41
     - A clean build cannot rebuild the committed views. The views on main
       came from run r18, which began from synthesis and placement
       databases of earlier runs; ``make signoff`` on a clean build of
       ``eeec885`` failed ``rebuilt`` with 370 to 404 Liberty entries of
       each view outside 1%. Its detailed route differed from r18's from
       the first iteration on.
     - High
     - The views are to come from a clean build of the commit that carries
       them, and a second clean build must reproduce them. The flow's
       threads are pinned (12, ``flow/config.mk``), and
       ``scripts/stage_hashes.sh`` gives each stage's digest so that two
       builds can be compared stage by stage. ``signoff/pending`` held
       ``bcp:rebuilt`` until the views of run r20 were committed
       (``8dd029c``).
     - Run r19 (``runs/r19_repeatability.rst``): the tree stage twice on one
       placement, byte-equal; a clean route at 8 threads with the same
       violation count after each of 8 iterations as the clean build of
       ``eeec885``. Run r20 (``runs/r20_candidate_build.rst``): the views of
       a clean 12-thread build, committed in ``8dd029c``. Run r21
       (``runs/r21_release_run.rst``): ``make signoff`` on a clean checkout
       of ``8dd029c`` with an empty build folder gave SIGNOFF PASS with
       ``rebuilt`` passing, and wrote the seven views byte-equal to r20's.
       Closed
   * - DR-42
     - The ECO's sizing trim (``flow/clock_trim.tcl``) sized clock buffers
       against skew on the extracted wires, and its full route then moved
       the resized buffers' wires: in r18 the trim read 45.5 ps and the
       final database 54.2 ps (DR-40). A stage whose effect does not last
       costs time and makes the ECO's log claim a gain that the layout
       does not have.
     - Low
     - Removed (``96da50e``). The threshold-swap stage after fill does the
       clock work on the final wires.
     - Run r19's second build and the release build (the ECO without the
       trim); r18 for the trim's lost gain
   * - DR-43
     - The procedures that list core_clk's sinks and read their arrivals
       stood in three copies (the balancer, the ECO's trim, the
       threshold-swap stage), which could drift apart. The balancer's copy
       kept the last arrival that the path iterator gave, the others the
       latest.
     - Low
     - One copy, ``flow/clock_sinks.tcl``, sourced by the balancer and the
       threshold-swap stage; the trim is gone (DR-42). Our clock script
       keeps a measurement of its own, as a check on the flow.
     - Run r19: the tree stage with the shared copy and with the old
       scripts gave byte-equal databases on one placement
       (``runs/reports/r19_cts_twice.txt``)
   * - DR-44
     - The hold-buffer count of the final report (4,360 in r18) and the sum
       of repair's messages (3,159) disagreed, and the record left the
       difference untraced.
     - Low
     - ``scripts/hold_ledger.tcl`` counts the cells named ``hold<n>`` in
       each stage's database. The messages of the tree stage and of global
       route equal the database's change; the ECO's hold repair message
       counts 199 where the database gains 1,311 cells (its own area
       column, +0.5%, matches 1,311 BUFx2). The final report's count
       stands; the cause inside the resizer was not traced, and the count
       itself is not cut here.
     - Run r19 (``runs/reports/r19_hold_ledger.txt``)
   * - DR-45
     - The hand-off documents disagreed with the README and with each other.
       The integration notes opened by saying that the block was not signed
       off and gave figures of older runs, while the README named run r18's
       SIGNOFF PASS; neither named a build that a clean checkout could
       repeat.
     - Medium
     - The README, the integration notes and the release notes of 1.1 take
       their figures from the release run alone, and each figure names it.
       The pin, macro and strap tables of the integration notes were
       compared with ``scripts/pin_map.tcl`` on the release build's grid
       database, and the bump points with ``flow/bump_sources.py`` on its
       placement.
     - Run r21 (``runs/r21_release_run.rst``, ``doc/release_1.1.rst``,
       ``doc/integration.rst``)
   * - DR-46
     - Sign-off's DRC judges a sample of the die's windows in each run (75
       of 374 in r18 and r20), so a rule broken in a window outside the
       sample would pass unseen.
     - Medium
     - Six further draws (``--seed 1`` to ``6``) on the release build, each
       with its own output folder; every judged window and its verdict are
       listed by ``scripts/drc_windows.py``. The draws favour windows with logic: 155 windows, 91 of
       them at least half over a macro, were judged by none of seven draws.
     - Run r21 (``runs/reports/r21_drc_seeds.txt``): seven draws of 75 windows (the sign-off
       run and seeds 1 to 6) judged 219 distinct windows of 374, each with no
       judged marker; the seed-1 folder with one window removed fails the
       script (``runs/reports/r21_drc_windows_check.txt``)
   * - DR-47
     - The stage digests could not show that two builds are equal from
       global route on. The global-route stage, run twice from one input on
       one machine, wrote database files that differ in 625 bytes while
       their DEF, guides and logs are equal; and a SPEF's digest included
       its ``*DATE`` line. So the digests of run r20 that the release build
       was to match (``8dd029c``) could never match from that stage on.
     - Low
     - ``scripts/stage_hashes.sh`` leaves the ``*DATE`` line out of a SPEF's
       digest and, with ``DEF=1``, prints each database's DEF digest beside
       the file's; ``scripts/db_guides.tcl`` writes the guides. Two builds
       are compared by DEF, guides, netlist, views and logs. Which field of
       the database holds the differing bytes was not found.
     - Run r21 (``runs/reports/r21_global_route_repeat.txt``,
       ``runs/reports/r21_stage_hashes.txt``): views, final netlist and
       every flow and sign-off figure equal to r20's
   * - DR-48
     - Every SRAM macro draws its internal power on every clock edge,
       whatever its enable: 2.69 mW a macro in run r21, the configuration
       memory's included although it is enabled in 0.11% of cycles, 29.61 mW
       in all of the 88.73 mW at TT.
     - Medium
     - Gate each macro clock by the registered enable that goes to the macro,
       through the project's clock gate with the scan enable as its test
       enable (branch ``macrogate``, ``f002c27``). Expected saving 25.9 mW
       before the gates' own power. In release 1.2 the four sample banks and
       the survivor memory's write and read clocks are gated (expected
       saving 13.5 mW). The twiddle tables and the configuration memory stay
       ungated (expected 12.4 mW left), because the host unit benches, whose
       file lists are locked, compile their wrappers without the gate. The
       clock stage takes the gate's clock input off the tree in place of the
       macro pin (DR-49).
     - Record r22 (``runs/reports/r21_power_by_macro.txt``); run r23
       (``runs/r23_release_run.rst``): the gated macros' internal power
       16.15 to 2.64 mW, power at TT 88.73 to 75.09 mW, static drop 2.133%
       on VDD and 2.085% on VSS; bench at LANES = 2 and 4, equiv, gatesim and
       rtl pass
   * - DR-49
     - With the RTL's ICGx2 as the gated macros' clock driver, the gated
       bank pins were the latest core_clk sinks on the first global route of
       the gated design (337.0 to 339.3 ps at SS), and our clock script read
       53.1 ps of skew against 50 ps. The gate took 88 ps from the branch to
       bank 0's pin at SS, 30 ps more than an ungated pin's BUFx8.
     - Medium
     - The balancer moves each macro's gate to the branch above its leaf and
       beside the pin, as it does an ungated pin's own buffer, and swaps it
       to ICGx4 (63 ps on the same wires). Our clock script lists each macro
       clock pin with its driver and latency.
     - Run r23: 55.3 ps at the tree stage on placement estimates (r21's tree
       stage 57.0 ps), 51.3 ps at global route (r21: 49.4 ps), 46.4 ps on
       the final database (r21: 43.6 ps); gated pins 284.1 to 299.3 ps at SS
       within 274.8 to 321.2 ps
   * - DR-50
     - Hold repair used BUFx2 only, about 10 ps a stage at FF, and the SRAM
       inputs ask a flat 50 ps of hold at every corner, so 3,306 of run
       r21's 4,291 hold buffers stand on SRAM inputs against about 2,500 in
       all (DR-11, DR-36).
     - Medium
     - Hold repair after the tree, at global route and in the ECO may use
       the kit's delay cell HB4xp67 (``hold_cells`` in
       ``flow/budgets.tcl``, first tried in run r15). Our own count
       (``scripts/hold_buffers.py``) holds the final database to 2,500.
     - Run r23: 1,490 hold buffers at the tree stage (r21: 2,960), 2,123
       in the final database (r21: 4,291), 1,348 of them on SRAM inputs
       (r21: 3,306); FF hold +2.5 ps (r21: +3.1 ps)
   * - DR-51
     - The testbench's enable watch on the survivor memory is clocked by the
       macro's write clock and judges its write and read enables together.
       With the write clock gated by the write enable, the watch sees a read
       enable only on a cycle that also writes, so a read enabled with no
       read due on any other cycle would pass the bench.
     - Low
     - None in the design: the bench is locked. Listed as a weakness of the
       bench, which would then catch such a read only through a wrong
       result.
     - Bench at LANES = 2 and 4 on the gated RTL (run r23)

Port findings after release 1.2
-------------------------------

Faults found at the ports of the signed-off block, each shown by a failing
case in the bench or on the script before its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-52
     - A START of an end code placed at the next ``hclk`` edge after
       ``core_rst_n`` falls, with the reset 2 to 4 ``core_clk`` periods long,
       got ERROR and still ran its chain (STATUS done set, CYCLES 3). The
       ``hclk`` side raised the request before the core's reset-state flag
       reached it and then answered ERROR, while the core, already out of
       reset, saw the request rise and took it. On the RTL of release 1.2 the
       bench counted 31 of 48 STARTs and 33 of 48 IRQ_ENABLE writes so at
       1.0 and 2.5 ns.
     - High
     - A request once raised is answered by the core side alone. While the
       core's reset-state flag is set the core side takes nothing and answers
       each new request with an error, and the ``hclk`` side gives the
       core-reset ERROR only to an access that has not raised its request.
       An access that the core took before the reset still gets ERROR, and a
       window row write that had reached its memory stays there (Amravati-BCP
       interface, Resets).
     - bench ``test=core_reset`` (START and IRQ_ENABLE over the address
       phase and reset length, at six clock ratios), LANES = 2 and 4;
       bench ``test=crossing_reset`` (2 of its 24 row writes cut by a core
       reset get ERROR after reaching their memory, and the run fails if
       none does); run r24
   * - DR-53
     - Word 0 of descriptor 5 staged, ``hresetn`` low for 1 to 8 periods,
       then word 0 written again: ERROR on it and on words 1 to 7, and
       writing word 1 instead completed the row with the word from before
       the reset. Nothing of the host reset reached the staging register.
     - Medium
     - The first request after a host reset carries ``host_fresh`` with its
       address and data, and the configuration manager drops the staged
       words when it takes it. This needs no timing between the host's
       reset flag and the request.
     - bench ``test=hclk_reset`` (descriptor and twiddle rows, reset of 1
       to 8 periods), LANES = 2 and 4; run r24
   * - DR-54
     - An unload with ``r_out_ready`` held high gave one empty cycle in
       eight (512 words in 1,170 cycles). The AGU issues a read only while
       the FIFO's free entries exceed the reads of the last seven cycles, and
       at full rate each beat sat in the FIFO for one cycle.
     - Medium
     - A push into an empty FIFO goes straight to the beat register when it
       is free or being taken. A FIFO of 16 entries also gave full rate, but
       it took the synthesized netlist to 56.73% of the frozen core.
     - bench ``test=stream`` (unloads of 64 and 512 words and a bit-reversed
       unload of 256 points at full rate, ``FIGURE unload512_cycles``),
       LANES = 2 and 4; run r24
   * - DR-55
     - ``make signoff`` exited 0 with SIGNOFF PASS while an own check had
       missed: its verdict read the sign-off command alone.
     - Medium
     - ``scripts/own_verdict.sh`` fails on an own check that missed without
       a row in ``signoff/pending``, and on a verdict other than PASS or
       OPEN.
     - ``tests/own_verdict/run.sh`` in CI (seven bad inputs, each seen to
       fail the verdict); run r24
   * - DR-56
     - The touch-up's hold repair left bank 2's ``addr_in[5]`` at -1.35 ps
       of hold at FF, which sign-off read, while it reported +8.0 ps. After
       its repair the resizer read the net from ``addr_q[5]`` QN on its
       placement estimate, 16.0 fF against 8.8 fF extracted, and took the
       endpoint for +15.5 ps.
     - Medium
     - A stage after the touch-up (``flow/hold_eco.tcl``) times the routed
       design on its own extraction, puts a delay cell in front of each
       endpoint under 5 ps at any corner, routes only the new cells' nets
       and checks hold on a new extraction.
     - run r24, hold stage and the last ``make signoff``

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 first synthesis, LANES = 4
     - ``e0ce776``
     - synthesis
     -
     -
     -
     -
     -
     - 22,639 with macros
   * - r01 first synthesis, LANES = 2
     - ``e0ce776``
     - synthesis
     -
     -
     -
     -
     -
     - 17,995 with macros
   * - r02 bit-slice after global placement
     - before ``ffa4f40``
     - placement
     - -743
     - -202,000
     -
     -
     -
     -
   * - r02 bit-slice before global placement
     - ``ffa4f40``
     - placement and repair
     - -2.0 (SS); -138 at global route
     - -6.1 (SS)
     - -14.6 (FF), +14.5 (SS)
     - 0
     - not routed
     - 20,821 placed cells and macros in a core of 35,033
   * - r03 IR estimate at placement (12.5% VDD, 15.8% VSS, default activity)
     - ``ffa4f40``
     - placement
     -
     -
     -
     -
     -
     -
   * - r04 bit-slice slots for every pipeline stage
     - ``62e0728``
     - placement and repair
     - +0.2 (SS); -220 at global route
     - 0 (SS)
     - -14.6 (FF), +15.4 (SS)
     - 0
     - not routed
     - 20,825 placed cells and macros in a core of 35,033
   * - r05 first full pass, RTL freeze, ``make signoff`` (first whole
       sign-off run)
     - ``bf75242`` (RTL ``118590b``)
     - GDS and whole sign-off
     - -179.6 (SS, sign-off)
     - -24,020 (SS, sign-off)
     - -4.0 (FF, sign-off)
     - 0
     - router 0; deck 28,109 in judged rules (with the lost patch wires)
     - 11,195 cells and 10,264 macros in a core of 35,033
   * - r05 second and third ``make signoff`` (final stage writes before
       extraction; pending rows)
     - ``c684f60``, ``e02a4db``
     - final stage, GDS and whole sign-off
     - -179.6 (SS, sign-off)
     - -24,020 (SS, sign-off)
     - -4.0 (FF, sign-off)
     - 0
     - router 0; sign-off routing 0; deck 0 in judged rules
     - 11,195 cells and 10,264 macros in a core of 35,033

   * - r06 ping-pong path-metric file, slots for every lane register
     - ``cd47970`` (RTL ``4e2ffd9``)
     - scan chains and detailed placement
     - -39.9 (SS, global placement)
     - -1,007 (SS, global placement)
     -
     -
     - not routed
     - 9,675 cells and 10,264 macros in a core of 35,961

   * - r07 rebuild of r05's layout, timing correlation
     - ``095dec6`` (RTL ``118590b``)
     - final database; sign-off slack group
     - -179.6 (SS, flow and sign-off)
     - -24,017 (SS, flow)
     - -4.0 (FF, flow and sign-off)
     - 0
     - router 0
     - 88,917 cells, as r05

   * - r09 clock balancing, hold budgets, setup repair and ECO on r07's
       databases
     - ``a5ba55e``, ``70def3c`` (RTL ``118590b``)
     - clock tree and repair after it; ECO on the routed database
     - -70.9 (SS, ECO by threshold swaps on r07's route)
     - -774 (SS, same)
     - -4.0 (FF, same)
     -
     -
     - clock skew 48.9 ps at SS after the tree (placement estimates)

   * - r23 the release run of release 1.2, macro clock gates and the
       delay cell for hold: ``make signoff`` in a fresh clone with an empty
       build folder, 12 threads; again on the refreshed views; ``--release``
     - ``e8b7f94``; views and figures ``f5f5e1d``
     - GDS, views and whole sign-off (SIGNOFF PASS, 30 checks, rebuilt
       passing on ``f5f5e1d``)
     - +18.6 (SS, sign-off)
     - 0
     - +2.5 (FF, sign-off); 2,123 hold buffers
     - 0
     - router 0 after the detailed route and the ECO's full route;
       sign-off routing, DRC and LVS pass
     - 10,811 cells and 10,264 macros in a core of 35,033; power 75.09 mW,
       drop 2.133% VDD and 2.085% VSS

   * - r24 the port repairs of release 1.3: ``make signoff`` in a fresh
       clone with an empty build folder, 12 threads; the touch-up stage, then
       the hold stage, and the stages after each in the same build;
       ``make signoff`` on the views
     - ``2e519da`` to the ECO, ``5e27c2a`` for the touch-up, ``00d1d17``
       from the hold stage on; views ``67f358a``
     - GDS, views and whole sign-off (SIGNOFF PASS, 30 checks, rebuilt
       passing on ``67f358a``; SIGNOFF OPEN on ``0932766`` before the hold
       stage); ``--release`` on ``6680bb2`` (SIGNOFF PASS, 31 checks)
     - +11.0 (SS, flow and sign-off)
     - 0
     - +5.8 (FF, flow and sign-off; -1.35 before the hold stage); 2,086 hold
       buffers
     - 0
     - router 0 after the detailed route, the ECO's full route, the
       touch-up's route and the hold stage's route
     - 79,384 cells; power 75.08 mW, drop 2.135% VDD and 2.082% VSS

   * - r25 a second build of release 1.3: ``make signoff`` in a fresh clone
       with an empty build folder, 12 threads (restarted once, after the
       kernel stopped its detailed route for want of memory)
     - ``00d1d17`` to global route, ``67f358a`` from the detailed route on
     - GDS, views and whole sign-off (SIGNOFF PASS, 30 checks); every stage's DEF and
       SPEF equal to r24's
     - +11.0 (SS, flow)
     - 0
     - +5.8 (FF, flow); 2,086 hold buffers
     - 0
     - router 0, as r24
     - equal to r24's layout

   * - r26 the routed-database stages on shared procedures: r25's build
       copied, ``make signoff`` in a fresh clone, 12 threads; the ECO and
       every later stage run again
     - ``177022f``
     - GDS, views and whole sign-off (SIGNOFF PASS, 30 checks); every DEF
       and SPEF from the ECO on and the views equal to r24's
     - +11.0 (SS, flow)
     - 0
     - +5.8 (FF, flow); 2,086 hold buffers
     - 0
     - router 0, as r24
     - equal to r24's layout

   * - r22 power and drop read from r21's sign-off reports (no flow
       run)
     - ``8dd029c``'s build of r21
     - analysis
     -
     -
     -
     -
     -
     - macros 2.69 mW of internal power each whatever the enable; gating
       expected to save 25.9 mW

   * - r21 the release run: ``make signoff`` in a fresh clone with an
       empty build folder, 12 threads; ``--release``, DRC seeds 1 to 6
     - ``8dd029c``
     - GDS, views and whole sign-off (SIGNOFF PASS, 30 checks, rebuilt
       passing); views byte-equal to r20's
     - +23.2 (SS, sign-off)
     - 0
     - +3.1 (FF, sign-off)
     - 0
     - 0 router, 0 sign-off (75 of 374 windows in the sign-off run; 219
       distinct over seven draws)
     - 36,683 die; 60.80% final utilization

   * - r20 the candidate build: run r19's second build (clean, 12
       threads) through the ECO, fill, swaps, final stage, GDS and views;
       the checks of ``make signoff``
     - ``c99526f``, resumed on ``8b1c971`` (same flow inputs); views and
       figures ``8dd029c``
     - GDS, views and whole sign-off (SIGNOFF PASS, 30 checks)
     - +23.2 (SS, sign-off)
     - 0
     - +3.1 (FF, sign-off)
     - 0
     - 0 router, 0 sign-off (75 of 374 windows)
     - 36,683 die; 60.80% final utilization

   * - r19 repeatability from a clean build folder; first build at 8
       threads to the detailed route, second build at 12 threads for the
       next views
     - ``96da50e`` (8 threads), ``c99526f`` (12 threads); RTL of
       ``2ffc537``
     - detailed route in both builds; the second build stopped in its
       ECO
     - 0.0 at global route's end (SS, estimate)
     - 0 (same)
     - 2,960 tree-stage and 43 global-route hold buffers
     - 0
     - router 0 after 8 iterations at 8 threads, the same count after each
       as a clean build of ``eeec885``; 0 after 7 at 12 threads (4,606 s)
     - tree stage twice on one placement, byte-equal

   * - r18 r17's placement with correct chains, the ECO's clock trim and
       the threshold-swap stage; ``make signoff``
     - ``f239970`` (RTL of ``2ffc537``); views and figures ``5fa4949``
     - GDS, views and whole sign-off; ``--release`` after the views
     - 0.0 at global route's end (SS, estimate); -25.9 routed before the
       ECO; +13.4 (SS, sign-off)
     - 0 (SS, sign-off)
     - +3.2 (FF, sign-off); 2,960 tree-stage hold buffers, 4,360 final
     - 0
     - router 0 after the detailed route and the ECO's full route;
       sign-off routing, DRC and LVS pass
     - 10,908 cells and 10,264 macros in a core of 35,033; clock skew
       37.1 ps at SS (our script)

   * - r17 macro clock drivers fed above the leaf, from r16's placement
       (off main; 12 of 17 scan chains broken, see r18)
     - ``e02f6aa`` (RTL of ``2ffc537``)
     - final database (flow report); GDS, views and sign-off not run
     - -28.6 at global route's end (SS, estimate); -27.7 routed before the
       ECO; +21.2 final (SS, flow report)
     - -327 routed before the ECO; 0 final (SS)
     - +7.1 final (FF, flow report); 2,941 tree-stage hold buffers, 4,340
       final
     - 0
     - router 0 after the detailed route and the ECO's route
     - clock skew 49.9 ps at SS final (our script; r16: 61.2 ps)

   * - r16 ``make signoff`` on r14's routed database with the ECO's full
       route
     - ``d02bbfe`` (RTL of ``2ffc537``); views and figures ``ee41fce``
     - GDS, views and whole sign-off; ``--release`` after the views
     - +6.9 (SS, sign-off)
     - 0 (SS, sign-off)
     - +3.4 (FF, sign-off)
     - 0 (r14)
     - router 0 after the ECO's full route; sign-off routing, DRC and LVS
       pass
     - 11,046 cells and 10,264 macros in a core of 35,033; 56.36% at
       synthesis

   * - r15 hold repair with the delay cell HB4xp67, from r14's tree to
       global route (off main)
     - ``5d9ee41`` (RTL of r14)
     - global route; the detailed route was stopped
     - +1.6 at global route after repair (SS, estimate)
     - 0 (SS, estimate)
     - +4.9 after the tree's repair (estimate), 1,833 hold buffers
     - 0
     - not routed
     - 21,161 um2 after global route (r14: 21,327)

   * - r14 ``make signoff`` with the lane split and the path-metric write
       gates (off main)
     - ``2ffc537``, then ``4c99c6e``
     - ECO; its route left 505 violations and the flow stopped
     - -31.0 at the ECO's start, +28.4 after its repair (SS, ECO estimate)
     - -448 at the ECO's start (SS)
     - +12.0 after the ECO's repair (FF, estimate), 922 ECO hold buffers
     - 0
     - router 0 after the detailed route; 505 after the ECO's route
     - 9,482 um2 of cells at synthesis, 56.36% of the core with the macros

   * - r13 ``make signoff`` with setup repair after the tree (CRPR off),
       resistance-aware global route and the new clock balancer
     - the run's own commit, not kept in this repository; main has its
       RTL and flow from ``27b50d2`` on (RTL ``0c416b0``)
     - GDS, views and whole sign-off; ``--release`` after the views
     - +27.0 (SS, sign-off)
     - 0 (SS, sign-off)
     - +1.6 (FF, sign-off)
     - 0
     - router 0 after the route and the ECO; sign-off routing, DRC and LVS
       pass
     - 11,678 cells and 10,264 macros in a core of 35,033

   * - r12 ``make signoff`` with the new synthesis, ECO margin 25 ps and
       the ECO's slew step
     - ``30315a4`` (RTL ``0c416b0``)
     - GDS, views and whole sign-off
     - -85.6 (SS, sign-off)
     - -2,583 (SS, sign-off)
     - -4.5 (FF, sign-off)
     - 0
     - router 0 after the route and the ECO; sign-off routing, DRC and LVS
       pass
     - 11,755 cells and 10,264 macros in a core of 35,033

   * - r11 release run, ``make signoff`` with the rerouting ECO
     - ``2927c3b`` (RTL ``0c416b0``)
     - GDS, views and whole sign-off; ``--release``
     - -18.9 (SS, sign-off)
     - -98.7 (SS, sign-off)
     - +4.1 (FF, sign-off)
     - 0
     - router 0 after the route and the ECO; sign-off routing, DRC and LVS
       pass
     - 11,690 cells and 10,264 macros in a core of 35,033

   * - r10 closing run, ``make signoff`` with the path-metric file
     - ``72f690d`` (RTL ``0c416b0``)
     - GDS, views and whole sign-off
     - -18.9 (SS, sign-off)
     - -69 (SS, sign-off)
     - -2.0 (FF, sign-off)
     - 0
     - router 0; sign-off routing, DRC and LVS pass
     - 11,672 cells and 10,264 macros in a core of 35,033

   * - r08 hand-off views of the layout of r05, as rebuilt for r07
     - ``ec05a17`` (RTL ``118590b``)
     - Liberty views, two blocks on the views
     - -177.2 (SS, views session)
     -
     - two blocks: +18.1 at the ports (FF)
     -
     -
     -

Hold figures of r01 to r04 are before any hold repair and with ideal clocks;
those of r05 are sign-off's on the routed design. Records of the runs that
decided something: ``r01_first_synthesis.rst``,
``r02_placement.rst``, ``r03_ir_placement.rst``,
``r04_bitslice_all_stages.rst``, ``r05_first_full_pass.rst``,
``r06_pm_file.rst``, ``r07_timing_correlation.rst``,
``r08_handoff_views.rst``, ``r09_clock_hold_repair.rst``,
``r10_closing_run.rst``, ``r11_release_run.rst``,
``r12_eco_margin_run.rst``, ``r13_route_estimates_run.rst``,
``r14_utilization_run.rst``, ``r15_hold_cells.rst``,
``r16_full_route_eco.rst``, ``r17_macro_clock_drivers.rst``,
``r18_chains_clock_swaps.rst``, ``r19_repeatability.rst``,
``r20_candidate_build.rst``, ``r21_release_run.rst``, ``r22_power_analysis.rst``,
``r23_release_run.rst``, ``r24_release_run.rst``, ``r25_second_build.rst``,
``r26_shared_steps.rst``.

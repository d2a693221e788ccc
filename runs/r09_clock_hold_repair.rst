r09: clock balance, hold budgets, setup repair and the ECO on r07's database
============================================================================

These runs started from the databases of run r07 (frozen RTL ``118590b``,
flow ``095dec6``) and tried one change at a time at the clock-tree stage, the
repair after it and on the routed design. Clock figures are those of
``scripts/clock_tree.tcl`` at SS and FF, on placement estimates, right after
the tree stage. The flow changes that came out of them are in commit
``a5ba55e`` and before.

Clock tree
----------

The stock tree of r05 was 110 ps out at SS. The earliest sinks were the
branches behind clock gates (``u_pm_file``, ``u_bmu``, lane 0, traceback,
251 to 265 ps), the latest the SRAM clock pins, whose leaf buffers sit beside
the registers 20 to 37 um below the pin (``u_bank0/u_macro/clk`` 361.7 ps).
On the worst setup path after the tree, the launch at ``u_bank0/rdata`` came
71 ps after the capture in lane 0's gated branch.

.. list-table::
   :header-rows: 1

   * - Tree stage variant
     - SS skew
     - SS insertion
     - FF skew
   * - stock, as r05
     - 110.5 ps
     - 361.7 ps
     - 83.3 ps
   * - ``-balance_levels``
     - 110.5 ps
     - 361.7 ps
     - 83.3 ps
   * - dummy loads allowed
     - CTS-0118, no tree
     -
     -
   * - balancing, SRAM leaves moved half way to the pin
     - 61.0 ps
     - 340.7 ps
     - 44.6 ps
   * - SRAM leaves moved 80% of the way
     - 55.9 ps
     - 335.6 ps
     - 37.2 ps
   * - SRAM leaves moved onto the pin
     - 61.6 ps
     - 341.7 ps
     - 44.0 ps
   * - 80%, early sinks of a mixed leaf split off, rounded counts
     - 50.9 ps
     - 340.4 ps
     - 35.0 ps
   * - as above, window capped at 328 ps (kept)
     - 48.9 ps
     - 334.1 ps
     - 36.5 ps

Balancing (``flow/clock_balance.tcl``) adds 10 to 21 BUFx2 delay buffers on
this netlist, most of them at a clock gate or near the root, where one buffer
delays a whole branch. Without the cap, the passes overshot: on the closing
netlist the latest sink went from 353.6 to 373.0 ps in three passes. On the
closing netlist (run r10) the same settings gave 62.1 ps at SS and 49.6 ps at
FF, with the configuration memory's write-data registers latest (349.8 ps)
and lane 0's M2 registers earliest (287.7 ps). Balancing only adds delay, so a
late leaf can't be pulled in, and that is what limits it.

Hold
----

On the same balanced tree with the chains reordered by leaf (1,684 hops
between leaves), hold repair after the tree needed:

.. list-table::
   :header-rows: 1

   * - Port budgets in hold repair
     - Endpoints
     - Hold buffers
     - Worst before
   * - r07, stock tree, chains by location, numbers
     - 2,055
     - 8,274
     - -147 ps
   * - balanced, reordered, numbers
     - 1,669
     - 6,030
     - -169.8 ps (``scan_in[10]`` at SS)
   * - balanced, reordered, reference pins (kept)
     - 1,551
     - 5,634
     - -65.8 ps

With numbers, every -min input delay carries the fast corner's mean arrival,
also at SS, and the worst hold miss was an input port at SS that sign-off
never sees. Hold repair with reference pins took 40 s. The SRAM inputs remain
the largest class, since the macros have 50 ps of hold at every corner and most
of a macro's 74 to 264 input registers sit on other leaves than its clock pin.

Setup repair
------------

A full ``repair_timing -setup -repair_tns 100`` on r07's database after hold
repair took 287 s and moved WNS from -75.6 to -10.8 ps at SS (2,624 cells
resized, 2,611 of them to SLVT, 33 buffers); a second call reached +1.2 ps in
36 s. On the balanced tree of the frozen RTL it went from -60.4 ps to 0 in the
same way. On the closing netlist (run r10), after the tree, the same command
printed fewer than 400 moves in 25 minutes, with and without buffer removal
and with an explicit move list, and the global-route stage of the frozen RTL
(WNS -254.5 ps on 464 endpoints with global-route parasitics) stalled in the
same way. ``perf`` on the running repair::

    11.80%  sta::Tag::matchCmp
     5.73%  sta::PathVisitor::visitEdge
     5.00%  sta::TagGroup::hasTag
     3.28%  sta::Search::mutateTag
     3.22%  sta::TagGroupBldr::copyPaths

The time goes into the timer's arrival and required search, about 86,000 tags
and 42,700 clock infos on this design, not into the moves. We have not found
what makes one netlist re-time most of the design after a move and the other
not. The closing run bounds setup repair at global route and leaves it out
after the tree and in the ECO.

ECO on the routed database
--------------------------

``flow/eco.tcl`` ran on r07's ``6_2_route.odb``. After extraction with the SPEF
read back it gave -179.61 ps setup, -3.99 ps hold and -24,017 ps TNS, sign-off's
figures. ``repair_design`` mended 75 slew and 2 capacitance misses with 36
buffers and 2 resized cells, and hold repair put 17 buffers on 126 endpoints.
Setup repair had not finished its first move report after 15 minutes and was
stopped. The stage then legalized 1,222 new, moved or resized cells, took the
wires off 2,029 nets and ended the incremental global route. The detailed
router, started on that database, reported 1,041,089 violations at half of its
first pass and was stopped. We did not find why it treats the routed design so.

The ECO stage was then rewritten to change no wire and no placement: each
round swaps every LVT cell on the failing paths at SS to its SLVT twin, which
has the same footprint and pins, and times the design once. On the same
routed database:

.. list-table::
   :header-rows: 1

   * - Round
     - Failing paths
     - Cells to SLVT
     - SS setup WNS
   * - before
     - 385
     -
     - -179.6 ps (TNS -24,017 ps)
   * - 1
     - 385
     - 2,803
     - -137.4 ps
   * - 2
     - 262
     - 1,270
     - -127.7 ps
   * - 3
     - 147
     - 554
     - -73.5 ps
   * - 4
     - 93
     - 321
     - -70.9 ps (TNS -774 ps)

Hold stayed at -3.99 ps at FF. The stage now runs up to ten rounds.

Not checked
-----------

The clock figures rest on placement estimates. Sign-off ran on none of these
databases.

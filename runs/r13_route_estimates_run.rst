r13: full run with setup repair after the tree and resistance-aware global route
================================================================================

``make signoff`` in a fresh clone from an empty build folder on 8 threads,
made at commit ``f42a7f8`` on the RTL of ``0c416b0``. The run was stopped and
taken up again twice, and each time make rebuilt only the stages whose
scripts had changed:

- during its first global route the clone was brought to ``4db9fb4`` (setup
  repair after the tree and at global route with CRPR off, DR-25), and make
  started again from the repair after the tree;
- during the detailed route that followed, the clone took ``a591768`` (the
  testbench's macro enable watch, no flow change) and ``d1efc85``
  (resistance-aware global route, DR-34), and make started again from global
  route;
- before the ECO started, the clone took the ECO's 12 ps hold margin
  (``2a199f0``), and before the sign-off command started, the pending rows
  for slack, electrical and clock-pin slew were taken out (``2064be4``).

The run's last commit is tagged ``r13``. Every stage from the repair after the
tree on ran its scripts; the stages before it ran those of ``f42a7f8``, which
are the same files. The RTL is not the lane split of DR-33, which came later.

What changed from r12:

- the clock balancer of DR-32 and the ECO's BUFx12 for clock pins, both
  made after r12 and not routed before;
- the ECO keeps cells on nets over 50 um at their size (DR-30);
- setup repair runs after the tree and twice at global route, with CRPR off
  (DR-25);
- global route assigns layers by resistance and takes the worst 10% of nets
  first (DR-34);
- the ECO repairs hold to 12 ps rather than 5 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 95
     - 83,482 cells, as r12
   * - floorplan, grid, scan flops, slots
     - 140
     - as r12
   * - global placement
     - 886
     - -33.5 ps at SS on placement estimates
   * - scan chains, detailed placement, port buffers, repair
     - 163
     -
   * - clock trees, balancing, chains by leaf
     - 221
     - sinks 292.8 to 326.2 ps after balancing (estimate; r12: 291.2 to
       375.8 ps), 11 delay buffers in the last two passes
   * - setup and hold repair after the tree
     - 454
     - setup -67.3 to +0.1 ps on placement estimates (267 cells resized, 62
       buffers); 4,369 hold buffers (r12: 5,838)
   * - global route and repair
     - 1,172
     - overflow 0 (26.7%), 789 mm of wire; setup -47.8 ps after global
       route and +0.4 ps after repair (CRPR off), the stage ending at 0.0 ps
       with CRPR on; 31 hold buffers
   * - detailed route and antennas
     - 3,891
     - 0 violations, 0 antenna violations
   * - extraction
     - 54
     -
   * - ECO
     - 3,160
     - see below; 1,321 cells legalized, 2,648 nets routed again, 0
       violations
   * - fill, final database
     - 305
     - 91,479 cells; 5,621 hold buffers

The global route made before the second restart (1,339 s, without the
resistance-aware layers) read -279.4 ps at SS once routed, where the
placement estimate after the tree had read +0.1 ps, and its two repair passes
ended at -70.6 ps. That stage ended at -128.7 ps (TNS -14.2 ns) with 298 hold
buffers, and its worst path is read in DR-34. Its detailed route was stopped
in the third pass. The stage times above are those of the stages that the run
kept.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS
     - Result
   * - start
     - -11.8 ps (TNS -79.6 ps)
     - 164 slew violations (r12: -173.1 ps, 243 slew)
   * - threshold swaps, 2 rounds
     - +26.1 ps
     - 1,790 cells to SLVT; no failing path left
   * - sizing
     - +26.1 ps
     - nothing to do above the 25 ps margin; 13,242 cells kept their size
   * - electrical repair
     - +26.1 ps
     - 53 buffers, 6 resized; 7 slew violations left
   * - slew step
     - +26.1 ps
     - 40 pins: 21 drivers sized up, 19 buffers; 0 left
   * - hold repair, 12 ps margin
     - +26.8 ps
     - 1,271 endpoints under the margin, 45 hold buffers; FF hold +12.0 ps
   * - route
     -
     - 7,189 violations after the first pass, 414 after the second, 0 at
       the end

After extraction in the final stage the flow reads SS setup +27.0 ps (TNS 0),
SS hold +24.0 ps, FF setup +147.9 ps and FF hold +1.6 ps, and no slew,
capacitance or fanout violator. The worst setup path is still the bank-read to
M1 path (``u_bank0/rdata[5]`` to ``gen_lane[0].u_lane/m1_sum[3][19]``,
``reports/r13_final_setup_ss.txt``). FF hold came 10.4 ps below the ECO's
estimate, as in r12 (9.5 ps), so the 5 ps margin of r12 would have left a
miss. The threshold swaps change no wire, so the setup figure of the ECO holds
after extraction.

Sign-off
--------

The sign-off command of ``make signoff`` ended **SIGNOFF FAIL**
(``reports/r13_signoff.txt``): 29 checks pass and one fails. rebuilt failed
because the committed views were those of r11. Slack passes 42 of 42 items
(setup +27.0 ps at SS, hold +1.6 ps at FF, both modes), and electrical and
clocks pass every item. The flow's final report and sign-off read the same
setup and hold to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
     - r13
   * - setup at SS
     - -18.9 ps, 15 endpoints
     - -85.6 ps, 112 endpoints
     - +27.0 ps
   * - hold, worst corner
     - +4.1 ps (FF)
     - -4.5 ps (FF)
     - +1.6 ps (FF)
   * - slew misses
     - 13 pins
     - 2 pins
     - 0
   * - clock-pin slew at TT
     - 54.7 ps
     - 61.3 ps
     - within 60 ps
   * - core_clk insertion and skew at SS (our script)
     - 352.3 and 73.8 ps
     - 379.9 and 101.9 ps
     - 311 and 44 ps
   * - hold buffers
     - 5,627
     - 6,437
     - 5,621
   * - SLVT share of cells
     - 9.93%
     - 15.14%
     - 3.89%
   * - power at TT
     - 90.1 mW
     - 90.6 mW
     - 89.9 mW
   * - cells, final
     - 91,498
     - 92,372
     - 91,479

Of our own checks, every one passes but utilization (57.80% of the frozen
core at synthesis against 56% +- 0.5), the clock script among them for the
first time (``reports/r13_own_checks.txt``). The SLVT cells sit mostly in the
read crossbar (11.5% of its cells) and the lanes (7.1% and 9.2%), and in no
other unit above 4.4% (``reports/r13_slvt_by_unit.txt``).

The committed views and ``runs/signoff.csv`` were then replaced with those of
this run (``make refresh-views`` and the figures of the ``--record`` run), and
the sign-off command ran once more with ``--release`` on the same build.
It ended **SIGNOFF PASS bcp: 31 passed**, with frozen, antenna and levels not
applicable, rebuilt passing 7 of 7 items and the record check 20 of 20
figures (``reports/r13_release_verdict.txt``).

Not done in this run: the lane M1/M2 split of DR-33 and any utilization
attempt. Utilization (57.80% at synthesis against 56% +- 0.5) is our one
check that misses.

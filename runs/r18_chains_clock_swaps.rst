r18: r17's placement with correct chains, the ECO's clock trim and threshold swaps
===================================================================================

Run r18 repeats run r17 (``runs/r17_macro_clock_drivers.rst``) from the same
repaired placement with the scan chains stitched correctly, and closes our
clock script's skew target with two further attempts. It is the signed-off
layout on main.

Why r17 was run again
---------------------

Before r17's sign-off run, a probe of its clock stage database found 12 of its
17 scan chains joined into loops, their scan_in port buffers without a load
(DR-39, ``reports/r18_chain_list_check.txt``). r17's clock stage had read a
chain list that an earlier clock stage had already reordered by leaf, on a
database whose chains were still stitched by location. r17's sign-off run was
stopped during the views; its layout is not signed off.

Since commit ``c0a6076`` the chain stage writes its own list
(``scan_chains_stitched.txt``), and the clock stage reads it, checks it
against the database and writes the reordered chains to ``scan_chains.txt``.
The check fails on r17's list against the repaired placement (FLW-0094,
8,443 scan inputs fed by another flop than the list says) and passes on the
chain stage's list. The same commit brings r17's balancer to main (macro clock
drivers fed one level above the leaf, the first attempt of DR-38).

How the run was made
--------------------

A copy of r17's build folder up to global placement (r14's stages on the RTL of
``2ffc537``), in a build folder of its own, with the flow of ``c0a6076``: the chain stage, detailed placement and repair ran again
and gave databases identical to r17's (the DEF files compare equal), then the
clock stage, its repair, global route, detailed route and extraction, all on 8
threads. Two changes to the flow were made while the run was on its way, each
before the stage that reads it started:

- ``c4aec10``: the ECO sizes clock buffers against core_clk skew on the
  extracted wires before any data-path repair (``flow/clock_trim.tcl``),
  written while the detailed route ran and tried on r17's routed database
  first (50.0 to 43.9 ps on the ECO's own measure, in 25 s). This is the
  second attempt at the skew target.
- ``f239970``: a stage after fill (``flow/route_swaps.tcl``) that swaps cells
  to their SLVT twins on the extraction of the filled design, for core_clk
  skew on the clock path of the latest sink and for pins over the slew limit.
  It was written after the first final database of this run read 54.2 ps of
  skew and four pins over the slew limit, and is the third attempt at the skew
  target.

The stages after the ECO then ran again on ``f239970``: extraction of the
filled design, the threshold-swap stage, the final stage, the GDS and the
views; ``make refresh-views`` and the checks of ``make signoff``
(``scripts/signoff_checks.sh``) ran on that build. The views and
``runs/signoff.csv`` were committed (``5fa4949``) and the sign-off command ran
with ``--release`` on the same build.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - hold buffers after the tree
     - 2,941 for 1,413 endpoints
     - 2,960 for 1,423 endpoints
   * - global route
     - overflow 0, 766.3 mm
     - overflow 0, 769.0 mm
   * - setup at the end of global route
     - -28.6 ps, TNS -295.2 ps
     - **0.0 ps**
   * - clock script at SS on the global route's database
     - 48.0 ps
     - 49.4 ps (earliest ``u_cfg``'s macro pin, latest ``u_twiddle0``'s
       read registers)

The tree is r17's: the clock stage's databases differ only in the 24 lines
of the DEF that hold each chain's first scan input. The setup figure at the end
of global route is not explained here; r17's looped chains changed the scan
paths that setup and hold repair see, and r17's worst path at global route was
a lane M1 register.

Detailed route and ECO
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
   * - detailed route
     - 2,753 s; 17,545, 2,132, 1,260, 50, 5, 5 and 0 violations; 0 antenna
       violations
   * - clock script at SS on the routed database and its extraction
     - insertion 323.3 ps, skew **49.2 ps** (earliest ``u_cfg``'s macro pin
       274.2 ps, latest ``u_twiddle0``'s read registers); FF 36.8 ps
   * - ECO start, SS setup
     - -25.9 ps, TNS -246.7 ps (r17: -27.7 ps)
   * - ECO clock trim (second attempt)
     - ``clkbranch_25`` and ``clkbuf_0_u_pm_file/write_clk[2]`` from BUFx12
       to BUFx12f: 49.2 to **45.5 ps** on the extraction before the edits
   * - threshold swaps
     - 1,590 cells in 2 rounds, setup +25.1 ps
   * - electrical repair, slew buffers, hold repair (12 ps margin)
     - 77 buffers, 17 buffers, **156 hold buffers** (r17: 317, r16: 922)
   * - full route after the edits
     - 18,011, 2,040, 1,254, 41, 10, 7, 7 and 0 violations; 0 antenna
       violations; the stage took 3,750 s

The ECO's estimate after its edits read setup +25.1 ps at SS and hold +12.0 ps
at FF.

First final database
--------------------

Fill and the final stage on the ECO's database read setup +18.6 ps at SS and
FF hold +3.2 ps. ``make signoff`` on it ended SIGNOFF FAIL, 29 passed, failed
electrical: one pin at 323.9 ps at SS (``u_xbar_wr/eco_slew_buf_37504/A``, on
a scan flop's output net) and three at 320.4 ps at FF (loads of a 49-pin net
in ``u_xbar_rd`` behind a BUFx24) against 320 ps. Every own check passed but
the clock script, which read **54.2 ps** (273.3 to 327.5 ps, latest
``u_pm_file``'s bank 0 registers).

The trim's gain did not survive the ECO's full route. On the path to the latest
register the resized ``clkbuf_0_u_pm_file/write_clk[2]`` took 5.9 ps less,
but its clock gate, loaded by the larger input, took 3.4 ps more. The next
stage, ``clkbranch_31``, took 7.1 ps more once the net between them was
legalized and routed again. The register's clock came 4.0 ps later than on the
route before the ECO (report_checks with full clock paths on both databases,
derates off). Sizing moves a cell and reroutes its nets, so the ECO's exact
figure on the old wires is not the figure after its route.

Threshold-swap stage (third attempt)
------------------------------------

A threshold swap keeps the footprint and the pins, so no cell moves and no
wire changes, and the stage's extraction of the filled design is the one that
the final stage and sign-off read. On it:

- clock part: 8 cells of the latest sinks' clock paths to SLVT, one at a
  time, each kept only if it lowered the skew and kept setup and hold WNS at
  every corner above the lower of their start and 10 ps and 2 ps. The root
  buffer ``clkbuf_0_core_clk``, the branch drivers ``clkbranch_31`` and
  ``clkbranch_26``, ``clkbuf_3_2_0_core_clk_regs``, three path-metric
  write-clock buffers and one of their clock gates. The skew went from 54.2 to
  **37.1 ps**, and setup at SS from +18.6 to +13.4 ps; hold did not fall at
  any corner.
- slew part: ``u_xbar_wr/aux_q[70]`` (the scan flop driving the first pin)
  and the BUFx24 ``u_xbar_rd/load_slew7465`` to SLVT cleared all four pins
  with no change to any WNS.

The stage took 383 s (``reports/r18_flow.txt``, ``reports/r18_clock.txt``).

Final database and sign-off
---------------------------

The final stage reads setup **+13.4 ps** at SS (``u_xbar_rd``'s lane-0 half
register to lane 0's ``m1_sum_low[0][10]``, ``reports/r18_final_setup_ss.txt``)
and FF hold **+3.2 ps**, with 81,465 cells and 4,360 hold buffers as the final
report counts them: 3,353 reach SRAM inputs, 873 scan-in hops, 70 input ports
and 64 functional paths (r16: 6,322). Repair reported 2,960 at the tree stage,
43 at global route and 156 in the ECO, 3,159 in all. The final report counts
the cells that repair named as hold buffers, the ECO's slew and electrical
buffers on hold paths included, and the difference was not traced.

``make signoff`` (``--record``, 10 jobs) ended **SIGNOFF PASS bcp: 30
passed**, not applicable frozen, antenna, levels and record
(``reports/r18_signoff.txt``). Every own check passed
(``reports/r18_own_checks.txt``):

- clock script: core_clk insertion 310.5 ps and skew **37.1 ps** at SS (30.2
  ps at FF), hclk 81.4 and 8.8 ps;
- scan flush: 17 of 17 chains intact, 10,873 flops;
- functional proof, reset simulation of the RTL and of the final netlist,
  slots (worst 0.675 um), utilization (56.36%), SLVT share (2.11%),
  floorplan, two blocks on the built views, and the layout faults.

Sign-off's figures: setup +13.4 ps at SS, hold +16.3, +14.2 and +3.2 ps at
SS, TT and FF, worst slew 298.7 ps at SS and 319.2 ps at FF against 320 ps,
worst load 20.6 fF against 23.0 fF, port registers within 16.0 ps of their
mean, core_clk skew 34.2 ps by its own measure, clock-pin slew 25.6 ps at TT, IR drop 2.89% VDD and 2.49% VSS, power
88.7 mW, wire 627.7 mm, DRC and LVS pass.

``signoff run signoff/bcp.toml --release`` on ``5fa4949``, on the same build,
ended **SIGNOFF PASS bcp: 31 passed**, not applicable frozen, antenna and
levels, with rebuilt (7 of 7) and record (20 of 20) among them
(``reports/r18_release_verdict.txt``).

Open after this run
-------------------

- FF slew passes by 0.8 ps on ``u_xbar_rd/_4385_/C`` (319.2 ps). The stage
  swapped the net's BUFx24; its input drivers were tried and not kept.
- FF hold passes by 3.2 ps; SS setup by 13.4 ps.
- The ECO's clock trim is still in ``flow/eco.tcl``. On this run it was undone
  by the route after it, and the threshold-swap stage did the work. Removing
  it needs the ECO to run again.
- Hold buffers: 4,360 against about 2,500. Of them, 3,353 serve SRAM inputs
  with the macros' flat 50 ps hold (DR-36).

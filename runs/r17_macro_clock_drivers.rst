r17: macro clock drivers fed above the leaf, from r16's placement
==================================================================

Run r17 is the first attempt at the clock script's skew miss of r16 (DR-38).
On r16's tree the clock pin of ``u_bank0``'s macro was the latest core_clk
sink, 12 ps after the latest register, because its own driver was fed from the
leaf's input and then moved with the late leaves onto a copy of their branch
driver. In ``e02f6aa`` (branch ``clockfix``, off main) the balancer feeds each
macro clock pin's driver one level above the leaf, from the input of the
buffer that drives the leaf, so that it starts early and the balancer's
subtree passes can delay it into the window. The same commit makes the clock
stage depend on the balancer's script (DR-39).

The run used a copy of r16's build folder up to the repaired placement
(``4_5_repair.odb``, r14's stages on the RTL of ``2ffc537``), with r16's
``scan_chains.txt``, which the clock stage of r14 had already reordered by leaf
(DR-39), and ran the clock stage, its repair and global route on 8 threads,
then the detailed route, extraction, the ECO, fill and the final stage.

Clock stage and global route
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (r16's tree)
     - r17
   * - balancer's estimate, core_clk sinks at SS
     - 294.4 to 358.5 ps
     - 297.0 to 354.0 ps
   * - hold buffers after the tree
     - 4,925 for 1,595 endpoints
     - **2,941** for 1,413 endpoints
   * - setup at global route, before and after its repair (CRPR off)
     - -26.7 ps (228 endpoints) to +0.1 ps, 133 cells resized
     - -29.1 ps (201 endpoints) to +0.0 ps, 176 cells resized
   * - setup at the end of global route (CRPR on, after hold repair and
       legalization)
     - 0.0 ps
     - **-28.6 ps**, TNS -295.2 ps
   * - global route
     - overflow 0, 771.7 mm
     - overflow 0, 766.3 mm
   * - clock script at SS on the global route's database
     - insertion 346.9 ps, skew **61.1 ps** (latest sink ``u_bank0``'s
       macro)
     - insertion 335.0 ps, skew **48.0 ps** (latest sinks registers of
       ``u_twiddle0``; the macro pins now the earliest, 287.1 ps)
   * - clock script at FF on the global route's database
     - 205.5 ps, 36.6 ps
     - 204.2 ps, 36.4 ps

On r14 the clock script read 61.1 ps at global route, 61.8 ps on the routed
database and 61.2 ps on the final one, so the global route's figure predicts
the routed skew to about 1 ps there (``reports/r16_macro_clock_ss.txt``,
``reports/r17_clock.txt``).

The macro clocks now come early, which is what takes the tree stage's hold
buffers from 4,925 to 2,941: most of them served SRAM inputs whose macro clock
came after their registers' (DR-36). The earlier macro clocks cost setup on the
paths into the macros, and global route ended 28.6 ps short where r14 ended
at 0.0 ps.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (r16's tree)
     - r17
   * - detailed route
     - 4,960 s; 17,283, 2,192, 1,296, 29, 11, 11 and 0 violations
     - 3,943 s; 17,700, 2,113, 1,285, 19, 1, 1 and 0 violations; 0
       antenna violations
   * - clock script at SS on the routed database and its extraction
     - insertion 334.9 ps, skew **61.8 ps**
     - insertion 324.6 ps, skew **50.0 ps** (latest ``u_twiddle0``'s
       read registers, earliest ``u_survivor``'s macro read clock,
       274.6 ps)
   * - clock script at FF
     - 198.6 ps, 36.6 ps
     - 199.7 ps, 38.7 ps
   * - setup at SS before the ECO
     - -31.0 ps, TNS -448.3 ps
     - -27.7 ps, TNS -327.1 ps
   * - hold before the ECO, reference budgets
     - SS -2.9 ps, FF -10.1 ps
     - SS +13.4 ps, FF -0.4 ps

The timing figures come from a probe that reads each routed database and its
extraction as the ECO does before its edits (``reports/r17_route_timing.txt``);
on r14 it reads the ECO's own starting figures to the digit (-31.0 ps, TNS
-448.3 ps). The worst setup path of both is a sample bank's read register
through the read crossbar into a lane, as in r16.

The skew on the routed database is 50.0 ps, on our limit and not under it:
the macro clock pins went from the latest sinks to the earliest (at global
route the five earliest sinks were macro pins), and ``u_survivor``'s read
clock now sets the low end, 50.0 ps before the latest register. The balancer's subtree passes did not delay the macro drivers into the
window, because on placement estimates the macro pins sat inside it. The
next attempt is to size or delay each macro driver against the registers of
its own branch, measured on the global route's estimate, which predicted the
routed skew of r14 to 1 ps and of r17 to 2 ps.

ECO
---

The ECO of r16 (full route after the edits) on r17's routed database:

.. list-table::
   :header-rows: 1

   * - Step
     - r16
     - r17
   * - start, SS setup
     - -31.0 ps, TNS -448.3 ps
     - -27.7 ps, TNS -327.1 ps
   * - threshold swaps
     - 2,157 cells in 4 rounds, +25.6 ps
     - 2,154 cells in 3 rounds, +26.0 ps
   * - hold repair, 12 ps margin
     - 1,339 endpoints, 922 buffers
     - 1,383 endpoints, **317 buffers**
   * - cells legalized
     - 1,463
     - 1,454
   * - full route
     - 17,876 ... 0 violations, 68.5 minutes
     - 17,805, 2,156, 1,376, 58, 16, 4, 4 and 0 violations, 53.4
       minutes; 0 antenna violations; the stage took 3,787 s

Hold buffers over the run: 2,941 at the tree stage, 35 at global route and
317 in the ECO, 3,293 as repair reported them (r16: 4,925, 40 and 922,
5,887).

Fill and the final stage then ran (221 s). The final stage's extraction reads
setup **+21.2 ps** at SS and FF hold **+7.1 ps** (r16: +6.9 and +3.4 ps; the
final report agreed with sign-off to 0.1 ps in r13 and r16), 81,397 cells, and
4,340 hold buffers as the final report counts them (r16: 6,322), 3,323 of
them reaching SRAM inputs (``reports/r17_final_summary.txt``). The clock script
on the final database reads core_clk 274.4 to 324.3 ps at SS, **49.9 ps** of
skew (r16: 61.2 ps), and 38.7 ps at FF (``reports/r17_clock.txt``).

Not done in this run: the GDS, the views, our own checks on the final database
and the sign-off command. No layout of this tree is signed off, and main keeps
the balancer of r16.

Broken scan chains
------------------

A probe of r17's clock stage database, read before its sign-off run, found
its scan chains broken (DR-39). The clock stage had read r16's
``scan_chains.txt``, which r14's clock stage had already reordered by leaf,
while the database it started from still had the chains stitched by
location. The reorder starts each chain from the net that feeds the listed
first flop; in 12 of 17 chains that flop was fed by another flop of the same
chain, so those chains became loops and their scan_in port buffers lost their
load (``reports/r18_chain_list_check.txt``). The figures above are of that
netlist: the scan-in hop class of the hold buffers and the paths through the
scan inputs are not those of a correct layout. Its sign-off run was stopped
during the views, and run r18 repeats the run from the same placement with the
chain stage's own list.

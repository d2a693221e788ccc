Amravati-BCP integration notes
==============================

The block ``bcp`` is one flat hard macro of 217.728 x 168.480 um in ASAP7,
built with LANES = 2, that runs ``core_clk`` at 1.0 GHz at SS and ``hclk`` at
400 MHz. The modem takes two instances. Samples enter on a 64-bit stream at
the west edge and results leave on a 64-bit stream at the east edge. The host
bus, both clocks and resets and the scan ports are on the south edge, and the
north edge has no pins.

Status
------

Release 1.3 (Amravati-BCP release 1.3) is **signed off**. Run r24 built
its layout, and ``make signoff`` on the commit that holds the views under
``views/`` ended SIGNOFF PASS, with every own check passing and no pending
row. Setup at SS passes by 11.0 ps and hold at FF by 5.8 ps.

Release 1.3 has the pins, outline, macro placement and grid of release 1.2.
It changes the crossing's behaviour at a core reset, the staging at a host
reset and the result stream's rate (Amravati-BCP interface, Resets and
Streams). Its Liberty views and mean clock arrivals replace release 1.2's, so
a chip timed on those must be timed again. The table below gives run r24's
figures. Figures further on that name run r23 were not measured again. The
power and drop of r24 are within 0.01 mW and 0.003 points of r23's, and its
core_clk skew at SS is 39.9 ps against r23's 46.4 ps (run record "r24:
crossing, row staging and result stream repairs, the release run of release
1.3").

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Die
     - 217.728 x 168.480 um (36,682.8 um2), fixed since the RTL freeze
     - r23
   * - Core
     - 213.408 x 164.160 um, 2.16 um inside each die edge
     - r23
   * - Cells
     - 79,384 standard cells (77,245 at synthesis) and 10 SRAM macros
     - r24
   * - Utilization
     - 56.44% of the core at synthesis, 60.60% final
     - r24
   * - Signal routing
     - M2 to M7, no net above M7
     - r23 sign-off
   * - Supply
     - M8 and M9 mesh, with the M9 straps as the VDD and VSS pins
     - r23 abstract
   * - Signal pins
     - 261, on M4 at the west and east edges and on M5 at the south edge
     - r23 abstract

The abstract blocks M1 to M9 and the threshold-voltage layers over the whole
width of the die and up to y = 168.035 um. Chip routes must therefore pass
around the block.

``make handoff`` gathers the views of a final database in ``build/handoff/``
with their checksums (``flow/handoff.sh``). The abstract, the Liberty views and
the mean clock arrivals are also committed under ``views/``. The GDS, netlist
and SPEF are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``bcp.gds`` in ``build/handoff/``
   * - Abstract
     - ``views/bcp.lef``
   * - Netlist
     - ``bcp.v`` in ``build/handoff/``
   * - Parasitics
     - ``bcp.spef`` in ``build/handoff/``
   * - Timing
     - ``views/bcp_ss.lib``, ``bcp_tt.lib`` and ``bcp_ff.lib``, functional
       mode (see Port budgets and timing views)
   * - Mean clock arrivals
     - ``views/bcp_ss.arrival``, ``bcp_tt.arrival`` and ``bcp_ff.arrival``
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - Scan chain order
     - ``build/flow/scan_chains.txt``, written by the clock stage, which reorders
       the stitched chains by leaf

Pins
----

The floorplan stage places the pins, and no later stage moves them. The table
below gives the pins of the abstract under ``views/bcp.lef``, which runs r21
and r23 rebuilt unchanged. Its figures were first printed by
``scripts/pin_map.tcl`` from the floorplan database of a build of r05's RTL
and settings, and every position in it was compared with the script's output
on run r21's grid database (``2_pdn.odb``), which lists the same positions.
The script's output on run r23's grid database equals r21's line for line
(``runs/reports/r23_pin_map_check.txt``). The script reads any flow
database::

    INPUT=build/flow/1_floorplan.odb openroad -no_init -no_splash -threads 4 -exit scripts/pin_map.tcl

Positions are pin centres in um from the lower-left corner of the die. Each
pin is a rectangle of minimum width that touches the die edge. A bus lies at a
pitch of 0.096 um (two M4 or M5 tracks), but its bits are not in index order,
and the control pins of a stream lie among its data bits. The abstract gives
each bit, and ``EVERY=1`` makes the script list each pin on a separate row.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Shape (um)
     - First (um)
     - Last (um)
     - Pitch (um)
     - Note
   * - west (x = 0.042)
     - ``s_in_data[63:0]``
     - M4
     - 0.084 x 0.024
     - 79.500 (``s_in_data[0]``)
     - 85.740 (``s_in_data[9]``)
     - 0.096
     - bits not in index order, with ``s_in_valid``, ``s_in_ready`` among them
   * -
     - ``s_in_valid``
     - M4
     - 0.084 x 0.024
     - 80.940
     -
     -
     -
   * -
     - ``s_in_ready``
     - M4
     - 0.084 x 0.024
     - 84.396
     -
     -
     -
   * - east (x = 217.686)
     - ``r_out_data[63:0]``
     - M4
     - 0.084 x 0.024
     - 58.572 (``r_out_data[0]``)
     - 64.908 (``r_out_data[10]``)
     - 0.096
     - bits not in index order, with ``r_out_valid``, ``r_out_ready``, ``r_out_last`` among them
   * -
     - ``r_out_valid``, ``r_out_ready``, ``r_out_last``
     - M4
     - 0.084 x 0.024
     - 58.668 (``r_out_valid``)
     - 58.860 (``r_out_last``)
     - 0.096
     - in the order listed, south to north
   * - south (y = 0.042)
     - ``htrans[0]``
     - M5
     - 0.024 x 0.084
     - 57.420
     -
     -
     -
   * -
     - ``hsize[2]``, ``irq``, ``hwrite``
     - M5
     - 0.024 x 0.084
     - 92.364 (``hsize[2]``)
     - 92.556 (``hwrite``)
     - 0.096
     - in the order listed, west to east
   * -
     - ``hwdata[31:0]``
     - M5
     - 0.024 x 0.084
     - 92.652 (``hwdata[9]``)
     - 95.628 (``hwdata[0]``)
     - 0.096
     - bits not in index order
   * -
     - ``htrans[1]``
     - M5
     - 0.024 x 0.084
     - 95.724
     -
     -
     -
   * -
     - ``haddr[12:0]``
     - M5
     - 0.024 x 0.084
     - 95.820 (``haddr[0]``)
     - 96.972 (``haddr[9]``)
     - 0.096
     - bits not in index order
   * -
     - ``hrdata[31:0]``
     - M5
     - 0.024 x 0.084
     - 97.068 (``hrdata[0]``)
     - 100.044 (``hrdata[9]``)
     - 0.096
     - bits not in index order
   * -
     - ``hready``, ``hreadyout``, ``hresp``, ``hsel``
     - M5
     - 0.024 x 0.084
     - 100.140 (``hready``)
     - 100.428 (``hsel``)
     - 0.096
     - in the order listed, west to east
   * -
     - ``hsize[1:0]``
     - M5
     - 0.024 x 0.084
     - 100.524 (``hsize[0]``)
     - 100.620 (``hsize[1]``)
     - 0.096
     - lowest bit first
   * -
     - ``hresetn``, ``hclk``, ``core_rst_n``, ``core_clk``
     - M5
     - 0.024 x 0.084
     - 117.132 (``hresetn``)
     - 117.420 (``core_clk``)
     - 0.096
     - in the order listed, west to east
   * -
     - ``scan_out[16:0]``
     - M5
     - 0.024 x 0.084
     - 129.132 (``scan_out[6]``)
     - 130.764 (``scan_out[13]``)
     - 0.096
     - bits not in index order, with ``test_mode`` among them
   * -
     - ``test_mode``
     - M5
     - 0.024 x 0.084
     - 129.708
     -
     -
     -
   * -
     - ``scan_en``
     - M5
     - 0.024 x 0.084
     - 130.860
     -
     -
     -
   * -
     - ``scan_in[16:0]``
     - M5
     - 0.024 x 0.084
     - 130.956 (``scan_in[0]``)
     - 132.492 (``scan_in[9]``)
     - 0.096
     - bits not in index order

Two placements need care at the chip level:

- ``htrans[0]`` stands alone at x = 57.420 um. The target does not read it,
  since ``htrans[1]`` alone tells NONSEQ and SEQ from IDLE and BUSY, but it is
  part of the bus and should be connected.
- The four clock and reset pins lie at the minimum pitch, with ``core_clk``
  beside ``core_rst_n`` and ``hclk`` between the two resets. We recommend
  spacing or shielding the clock routes from the pins on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty setup / hold
     - Insertion at SS
     - Skew at SS
     - Insertion at FF
     - Skew at FF
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 / 8 ps
     - 274.8 to 321.2 ps
     - 46.4 ps
     - 162.4 to 204.1 ps
     - 41.7 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 / 8 ps
     - 71.3 to 80.1 ps
     - 8.7 ps
     - 42.1 to 49.0 ps
     - 6.9 ps

Insertion and skew are those of our clock script (``scripts/clock_tree.tcl``)
on the final database of r23 with its final extraction, over every sink,
macros included, against our targets of 350 ps and 50 ps at SS. Sign-off's
clocks check reads 46.1 ps of ``core_clk`` skew by its own measure and passes.
The slew at the clock pins is 27.4 ps at TT against 60 ps (r23 sign-off).
The clocks of the four sample banks and of the survivor memory's two ports
pass clock gates on their enables, with ``scan_en`` as the test enable, so
in functional mode an idle macro receives no clock edge; their pins arrive at
284.1 to 299.3 ps at SS. The
uncertainties are the whole allowance that the block makes for the chip's
jitter and margin.

The two clocks are asynchronous, and all crossings inside the block are
synchronized. The chip need not relate their phases. The block is specified
for any ``core_clk`` period at or above 1.0 ns and any ``hclk`` period at or
above 2.5 ns, with neither period more than four times the other. The bench
(``tb/run_bench.sh``) runs ``hclk`` at 2.5 ns and ``core_clk`` at 1.0 ns, and
``hclk`` at two periods close to 2.5 ns in its crossing cases. Its short
core-reset case (``test=core_reset``) also runs at ``core_clk`` and ``hclk``
periods of 1.0 and 4.0, 2.5 and 2.5, 5.0 and 2.5, 10.0 and 2.5, and 2.5 and
10.0 ns. No other ratio was simulated.

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in its own domain. The chip needs no further
reset synchronizer and may release the two resets in either order. The SDC
bounds the path from each reset pin without clock latency, at 1.0 ns for
``core_rst_n`` and 2.5 ns for ``hresetn`` in functional mode and at 5 ns for
both in shift mode, and checks no hold. The chip's constraints should carry
the same bounds. Note that ``s_in_ready`` and ``r_out_valid`` are gated by the
raw ``core_rst_n`` only and fall with it, before any clock edge.
``core_rst_n`` must therefore stay low across at least one rising edge of
``core_clk``, because a shorter pulse lets a stream beat move at the next edge
while the domain is still in reset. ``core_clk`` must also run while
``core_rst_n`` is low, since a host access whose request has reached the core
side ends only when the core side answers it.

While the core is in reset, and for a few cycles after its release, every
host access but ``ID``, ``LANES`` and one that had already raised its request
gets ERROR. An access whose address phase came before the third ``hclk`` edge
after ``core_rst_n`` fell may have raised it, and the core side then answers
it: with ERROR while its reset-state flag is set, and normally once the flag
has cleared. While ``hresetn`` is low, and until it has been released for two
``hclk`` edges, all transfers get ERROR. Memories keep their contents through
either reset. The full behaviour is in the interface note (Amravati-BCP
interface, Resets).

``test_mode`` and ``scan_en`` must be held low in functional operation. With
``test_mode`` high the outputs of both reset synchronizers follow the reset
pins and a tester controls the reset trees directly.

Port budgets and timing views
-----------------------------

A budget is the share of a clock period left to the outside, counted from the
mean clock arrival at the block's registers. An input may change from that
edge on and must be stable within the budget after it. An output changes no
earlier than that edge and is stable in time to leave the outside the budget
before the next edge. The minimum is 0 for all ports. The budgets are those of
``constraints/*.sdc`` and ``signoff/bcp.toml``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``s_in_data``, ``s_in_valid``, ``s_in_ready``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``r_out_data``, ``r_out_valid``, ``r_out_last``, ``r_out_ready``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 400 ps
     - 4,000 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 1,250 ps
     - 4,000 ps

The mean clock arrival in functional mode is given beside each view in ps
after the clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk``
     - 268.3
     - 202.4
     - 164.7
     - r23 views
   * - ``hclk``
     - 61.9
     - 47.4
     - 39.1
     - r23 views

The port registers lie within 19.1 ps of their mean at SS (r23 sign-off).
Chip registers that drive or take the streams should be clocked near the mean
arrival, because any difference comes out of the budget. The block was closed
with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output. An
output that drives more should be buffered next to its pin.

``make handoff`` writes one Liberty view for each of SS, TT and FF, in
functional mode (``flow/views.tcl``). Each corner is written in an OpenROAD
session of its own, because with several corners loaded the fast view takes
the slow corner's clock-to-output. Their SDC has no ``set_driving_cell``, to
avoid building a driver into the input arcs, and the chip's timer applies its
real drivers. No view is written for shift mode, and ``scan_out`` has no arc.
Scan shift at the chip level is timed against the shift budgets above.

To time the block at the chip level with the views:

- Read ``views/bcp.lef`` and the Liberty view of one corner in each timing
  session.
- Propagate the clocks. Every arc from a clock port includes the block's own
  clock tree, and with ideal clocks the timer takes that delay off every arc.
- For a budget ``B`` and the corner's mean arrival ``A``, the input delay is
  ``B + A`` for setup and ``A`` for hold, and the output delay is ``B - A``
  for setup and ``-A`` for hold (Amravati-BCP interface, Timing views).
- Hold ``scan_en`` and ``test_mode`` at 0, as the views assume.

``make two-instances`` links two blocks by the views, propagates the clocks
and times every budgeted pin from the mean arrival at SS, TT and FF
(``VIEWS=build/handoff`` for a built set). On r23's built views the 440
budgeted pins of the two blocks met their budgets at every corner.

Note the limits of the views:

- Each arc carries the late delay only, so top-level setup on inputs and hold
  on outputs come out optimistic. The size of that error was measured on the
  layout of r05 (run record "r08: hand-off views of the routed design", Two
  blocks on the views) and has not been measured on r23's. The block's own
  sign-off holds the binding figures.
- ``VDD`` and ``VSS`` appear as plain input pins in the Liberty files.
- The SDC files of both modes set the port budgets through the sign-off
  command's arrival helper, which must be present where they are read.

Host bus
--------

The target is AHB-Lite on ``hclk`` and decodes ``haddr[12:0]``. Each instance
needs a separate 8 KB region and ``hsel``. Only 32-bit accesses (``hsize`` = 2)
to word-aligned addresses are served. ``ID`` and ``LANES`` are answered on
``hclk`` with no wait state, and an access refused for its size, its alignment
or the reserved range gets the ERROR response at once. Every other access
passes to ``core_clk`` by a request and acknowledge handshake, and
``hreadyout`` stays low until the acknowledge returns. The registers, memory
windows and descriptor format are in the interface note (Amravati-BCP
interface, sections Address map, Registers, Memory windows and Descriptor
format).

.. list-table::
   :header-rows: 1

   * - Range
     - Content
   * - 0x0000 to 0x07FF
     - Registers, undefined offsets read as zero and ignore writes
   * - 0x0800 to 0x0FFF
     - Twiddle window, 256 rows of two words
   * - 0x1000 to 0x17FF
     - Configuration window, 64 descriptors of eight words
   * - 0x1800 to 0x1FFF
     - Reserved

For bring-up, ``ID`` at 0x000 reads 0x42435001 and ``LANES`` at 0x004 reads 2.
``irq`` is a level on ``hclk``, high while any enabled ``STATUS`` bit is set.

Each case that gets the two-cycle ERROR response, and what it discards, is
listed in the interface note (Amravati-BCP interface, Address map, Memory
windows and Resets). A write of ``START`` while busy is not an error. It sets
``STATUS[2]`` and is otherwise ignored.

Streams
-------

Both streams move a beat on a ``core_clk`` edge at which valid and ready are
both high. A beat holds two Q1.15 complex samples, the earlier one in bits
31:0. ``s_in_ready`` is high only while a load kernel still needs beats, and
``r_out_valid`` only while an unload has a beat to give. ``r_out_last`` marks
the final beat of every unload, and data and last hold until the beat is
taken. Either side may stall at any time, and no beat is lost or repeated.
After reset ``r_out_data`` is undefined until the first beat is loaded. The
detail is in the interface note (Amravati-BCP interface, section Streams).

Scan
----

Every flop except those of the reset synchronizers and the reset-state flags
is a scan flop, 10,873 in all, on 17 chains with one clock each (r23 scan
flush). Chains 0 to 15 are on ``core_clk``, and chain 16 is on ``hclk`` with
103 flops (r23 floorplan check). The chains are stitched by location after
global placement, in columns of equal length that start and end near the scan
pins, and the clock stage then reorders each chain by clock leaf and keeps its
last flop.

The protocol is as follows:

- Shift with ``test_mode`` and ``scan_en`` high and both clocks at 100 MHz,
  the rate at which the shift mode is timed.
- ``scan_en`` is also the test enable of the clock gates, so all gated units
  shift and every macro is clocked.
- Each ``scan_out`` is the last stage of its chain gated by ``scan_en``. It
  reads 0 whenever ``scan_en`` is low.
- The scan flops have an inverted output only and each stage inverts. A chain
  of odd length, such as chain 16, therefore shifts out the complement of what
  went in.

In r23 a pattern was shifted through every chain of the final netlist in
simulation, and all 17 were intact. No fault model or test patterns have been
produced, and the capture cycle in test mode (``test_mode`` high, ``scan_en``
low) is timed by neither mode.

Power
-----

The block has one supply, VDD with VSS, and no switched or second rail. Its
views are at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and
its power is taken at TT. On the bench workload the final netlist draws
75.09 mW at TT (r23 sign-off; release 1.1 drew 88.73 mW, the difference being
the macro clock gates). The activity comes from a simulation without
cell delays, so glitch power is left out. The macros count only what their
typical Liberty views and ``macro_mw`` of the sign-off limits state for them
(5 mW for each sample bank, 3 mW for each twiddle table and for the
configuration memory, 2 mW for the survivor memory), so power and IR drop are
estimates. By group the report gives 54.41 mW to the macros, 8.64 mW to
sequential cells, 6.57 mW to the clock, 5.47 mW to combinational cells and
1.41 mW of leakage. A macro's view charges its internal power on every clock
edge, so a gated bank draws it only in the cycles in which it is enabled
(0.17 to 0.19 of the workload's cycles), and the twiddle tables and the
configuration memory, whose clocks are not gated, draw it on every cycle
(2.69 mW each).

The grid has followpin rails on M1 and M2, straps on M5 (0.12 um wide at a
5.4 um pitch), M6 (0.288 um at 5.4 um) and M7 (0.544 um at 21.6 um), and a
mesh on M8 and M9 at 10.8 um for each rail (r21 grid database, equal in
r23). The M8 straps
over the north band of memories are 2.0 um wide instead of 1.6 um, as
``MESH_WIDTH_NORTH`` in ``flow/config.mk`` sets. The M9 straps are the block's
VDD and VSS pins. Sign-off's grid check passed on r23 (7 of 7 items).

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Direction
     - Width (um)
     - Count
     - First centre (um)
     - Last centre (um)
     - Pitch (um)
     - Extent (um)
     - Run
   * - M8
     - VDD
     - horizontal
     - 1.6
     - 8
     - 8.560
     - 84.160
     - 10.800
     - 7.760 to 214.560
     - r21 and r23 grid databases
   * - M8
     - VDD
     - horizontal
     - 2
     - 7
     - 94.960
     - 159.760
     - 10.800
     - 7.760 to 214.560
     - r21 and r23 grid databases
   * - M8
     - VSS
     - horizontal
     - 1.6
     - 8
     - 3.160
     - 78.760
     - 10.800
     - 2.360 to 209.160
     - r21 and r23 grid databases
   * - M8
     - VSS
     - horizontal
     - 2
     - 7
     - 89.560
     - 154.360
     - 10.800
     - 2.360 to 209.160
     - r21 and r23 grid databases
   * - M9
     - VDD
     - vertical
     - 1.6
     - 20
     - 8.560
     - 213.760
     - 10.800
     - 2.151 to 166.329
     - r23 abstract
   * - M9
     - VSS
     - vertical
     - 1.6
     - 20
     - 3.160
     - 208.360
     - 10.800
     - 2.151 to 166.329
     - r23 abstract

Sign-off's static IR analysis fed each rail at the points of ``[power]`` in
``signoff/bcp.toml``, 54 on VDD and 45 on VSS, which ``flow/bump_sources.py``
prints from the grid. They lie under bumps at a pitch of 50 um for each rail
(``BUMP_PITCH``), with VDD and VSS staggered by half a pitch in x and y and a
16 um pad (``BUMP_PAD``), three points 7 um apart on each M9 strap of the rail
under each pad. The drop was 2.133% (14.9 mV, at twiddle table 0) on VDD
and 2.085% (14.6 mV, at twiddle table 2) on VSS against the 3% limit and the
2.7% goal of release 1.2 (r23 sign-off), static and with ideal supplies at
those points. Release 1.1 read 2.894% and 2.494%, at the survivor memory and
sample bank 3, whose clocks are now gated.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
     - Bumps
     - M9 straps fed (x, um)
   * - VDD
     - 46.364, 96.364, 146.364, 196.364
     - 46.740, 96.740, 146.740
     - 12
     - 40.96, 51.76, 94.96, 148.96, 192.16, 202.96
   * - VSS
     - 21.364, 71.364, 121.364, 171.364
     - 21.740, 71.740, 121.740
     - 12
     - 24.76, 67.96, 121.96, 165.16, 175.96

The centres follow from the rule of ``flow/bump_sources.py``, which centres
the array on the die and offsets VDD and VSS by a quarter pitch to either
side. To keep the IR result of r23 the chip must supply the following:

- VDD and VSS bumps at 50 um for each rail, the two rails staggered by 25 um
  in x and y,
- the block placed so that these bumps fall on the centres above, measured
  from its lower-left corner,
- pads of at least 16 um, each joined to the M9 straps of its rail beneath
  it,
- a supply whose drop up to the bumps is budgeted outside the block's 3%.

With any other bump pattern the sign-off ``ir`` check must be run again with
the chip's points as sources.

Macros
------

The ten SRAM macros lie inside the core, at R0 or MY, none rotated. Their
pins face west at R0 and east at MY. Each macro has a 2 um halo on its pin
side, and on its south side where that side is off the core edge. A halo is a
hard placement blockage with the rows cut under it. The configuration memory
in the south-west corner has a 20 um blockage along its pin edge instead
(x = 35.410 to 55.410 um, y = 2.160 to 48.960 um), which keeps cells clear of
its pin escape. The table was printed by ``scripts/pin_map.tcl`` from run
r21's grid database, whose output r23's equals. The floorplan has been fixed
since the RTL freeze, and on r23 our floorplan check found 0 misses and
sign-off's macros check passed (19 of 19 items).

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
     - Keep-out (um)
     - Run
   * - ``u_bank0/u_macro``
     - ``fakeram_256x128``
     - R0
     - 38.792, 82.320
     - 55.512, 166.320
     - west 2, south 2
     - r21 and r23 grid databases
   * - ``u_bank1/u_macro``
     - ``fakeram_256x128``
     - R0
     - 92.144, 82.320
     - 108.864, 166.320
     - west 2, south 2
     - r21 and r23 grid databases
   * - ``u_bank2/u_macro``
     - ``fakeram_256x128``
     - R0
     - 145.496, 82.320
     - 162.216, 166.320
     - west 2, south 2
     - r21 and r23 grid databases
   * - ``u_bank3/u_macro``
     - ``fakeram_256x128``
     - R0
     - 198.848, 82.320
     - 215.568, 166.320
     - west 2, south 2
     - r21 and r23 grid databases
   * - ``u_cfg/u_config/u_macro``
     - ``fakeram7_64x256``
     - MY
     - 2.160, 2.160
     - 35.410, 48.960
     - east 20
     - r21 and r23 grid databases
   * - ``u_survivor/u_macro``
     - ``fakeregfile_128x64``
     - R0
     - 104.706, 2.160
     - 113.066, 35.760
     - west 2
     - r21 and r23 grid databases
   * - ``u_twiddle0/u_macro``
     - ``fakeram_256x64``
     - MY
     - 2.160, 124.320
     - 18.880, 166.320
     - south 2, east 2
     - r21 and r23 grid databases
   * - ``u_twiddle1/u_macro``
     - ``fakeram_256x64``
     - MY
     - 55.512, 124.320
     - 72.232, 166.320
     - south 2, east 2
     - r21 and r23 grid databases
   * - ``u_twiddle2/u_macro``
     - ``fakeram_256x64``
     - MY
     - 108.864, 124.320
     - 125.584, 166.320
     - south 2, east 2
     - r21 and r23 grid databases
   * - ``u_twiddle3/u_macro``
     - ``fakeram_256x64``
     - MY
     - 162.216, 124.320
     - 178.936, 166.320
     - south 2, east 2
     - r21 and r23 grid databases

The macros have a typical view only. Timing carries a 10% derate on them, and
figures that rest on them are estimates.

Two instances side by side
--------------------------

We recommend both instances at R0 on the same row, with their lower-left
corners 250.000 um apart, which leaves a gap of 32.272 um. Because that
spacing is five bump pitches, the chip's bump array falls on the same points
of both instances and the IR result of r23 holds for each. Both corners sit at
the same height, with the chip's VDD bump rows 46.740 um above them modulo 50
um. The gap carries the result stream of the west instance (y = 58.6 to 64.9
um) and the sample stream of the east one (y = 79.5 to 85.7 um).

The east instance may also be mirrored (MY). Its bump centres, measured from
its mirrored origin, must still be 46.364 um plus a multiple of 50 um. That
holds when ``2 x 217.728 + gap - 2 x 46.364`` is a multiple of 50 um, which
gives a gap of 7.272 um or 57.272 um. Both result streams then face the gap,
and 7.272 um leaves little room for them.

Known limits and misses
-----------------------

Run r23 meets setup, hold, slew, capacitance and sign-off's clock limits at
SS, TT and FF in both modes, and its layout passes every one of our own
checks. Release 1.0 (run r11) missed setup at SS by 18.9 ps. No item below is
a miss, but the margins of hold and slew are thin.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - For the chip
   * - Setup at SS
     - +18.6 ps from the path-metric file's ``read_select_q[12]`` to
       ``pm_bank1_q[143]``
     - r23 sign-off
     - None at the 30 ps uncertainty that sign-off applies
   * - Hold at FF
     - +2.5 ps on a scan hop from ``u_bank0/wdata_q[65]`` to
       ``u_agu/rd_row[26]``
     - r23 sign-off
     - None at the 8 ps uncertainty that sign-off applies
   * - Slew
     - 297.9 ps at SS on ``gen_lane[1].u_lane/_21368_/A`` and 296.0 ps at
       FF on ``place3739/A``, against 320 ps
     - r23 sign-off
     - None, since the ports are buffered
   * - Clock skew inside the block
     - 46.4 ps of ``core_clk`` skew at SS by our script against our 50 ps,
       46.1 ps by sign-off's measure. The port registers lie within 19.1 ps
       of their mean at SS
     - r23
     - None at the ports, since the arrival files carry the mean
   * - Hold buffers
     - 2,123 against at most 2,500, 2,118 of them the delay cell HB4xp67,
       1,348 in front of SRAM inputs, whose models ask 50 ps of hold at
       every corner
     - r23
     - None beyond the cell count

These were not checked, or were checked only in part:

- The DRC deck judged 161 distinct windows of the die's 374 over run r23's
  sign-off run and two further draws (seeds 1 and 2), and found nothing in
  the rules it judges; the others were not judged. 40,906 markers in the
  sign-off run's windows lie in 16 rules that stock blocks break too (r23
  sign-off, ``runs/reports/r23_drc_seeds.txt``).
- LVS compares connectivity only, because the kit has no device deck, and the
  kit has no antenna rules. The router reported no antenna violation after
  the ECO's full route (r23). DRC and LVS take the SRAM macros as their LEF
  pins.
- The rtl check and the functional proof compare functional mode only, with
  ``scan_en`` and ``test_mode`` low. In the rtl check the next states of 6 of
  11,025 registers rest on 64 random runs of 20,000 cycles, not on a proof
  (r23 sign-off).
- One set of RC rules serves the slow and the fast corner, and our clock
  script reads the flow's extraction, one SPEF for both corners.
- The IR drop is static, on one workload, with the bumps as ideal sources.
- The macros have typical timing views only, with a 10% derate, and their
  power is the estimate of the specification.
- The ECO times its edits on the extraction of the route before it and then
  routes the whole design again. In r23 it read setup +26.0 ps at SS on its
  estimates. The threshold-swap stage after fill times on the final wires:
  +18.6 ps before and after its one clock swap, which is what sign-off
  reads.
- The scan flush checks connection and order only.

Sources of these notes
----------------------

We read the record of run r23, its reports (``runs/reports/r23_*.txt``),
``runs/signoff.csv``, the views under ``views/``, the constraints,
``flow/config.mk``, ``flow/pdn.tcl``, ``flow/handoff.sh``, ``flow/views.tcl``
and ``signoff/bcp.toml``. The pin, macro and strap tables were compared with
the output of ``scripts/pin_map.tcl`` on run r21's grid database, and agree
with it; on run r23's grid database the script prints the same output.
``flow/bump_sources.py`` on run r23's repaired placement
(``4_5_repair.def``) printed the same power sources as ``signoff/bcp.toml``
holds. Of the Liberty views only the header, the supply pins and the
``scan_out`` pins were read. The bench's clock periods are those of
``tb/run_bench.sh``. No flow stage or check was run for these notes beyond
those two scripts; every other figure comes from run r23 as recorded, or
from the run that a row names.

Amravati-BCP bit-slice placement
================================

The lanes and the path-metric file are data paths of regular width, and we
place their registers ourselves so that each bit of a datapath lines up with
the same bit of the stages before and after it. The bit-slice script
(``flow/bitslice.tcl``) runs on the scan netlist before global placement. It
finds every lane register and every path-metric register by name, gives each
a slot in a column of registers, moves it to the nearest free site and locks
it. Global placement then places the logic around the locked registers. It is
one of the hand-off deliverables and reads all its settings from
``flow/config.mk``.

What is placed
--------------

Every flip-flop of every lane is slotted, and the script stops (FLW 54) when
a lane holds a register that the operand list does not name. In the
path-metric file the two banks are slotted. Its select, control and survivor
write registers are left to the placer, since they fan out to the whole file
or feed the survivor memory.

.. list-table::
   :header-rows: 1

   * - Band
     - Registers
     - Per lane at LANES = 2
   * - 0 (M1)
     - ``m1_a``, the partial-product rows ``m1_sum_low``,
       ``m1_carry_low``, ``m1_sum_high`` and ``m1_carry_high``, the clipped
       soft values ``bm_soft_q`` and the stage's one-bit controls
     - 415
   * - 1 (M2)
     - ``m2_a``, ``m2_prod`` and the one-bit controls
     - 163
   * - 2 (CP to RS)
     - ``cp_a``, ``cp_re``, ``cp_im``, ``bf_ur``, ``bf_ui``, ``bf_vr``,
       ``bf_vi``, the sticky and swap bits, the accumulators ``acc_re`` and
       ``acc_im``, ``rs_result`` and the one-bit controls
     - 373
   * - 3 (add-compare-select inputs)
     - ``rd_code_low_q``, ``rd_code_high_q``, ``acs_bmx_q``, ``acs_bmy_q``
       and ``acs_ndx_q`` of each of the four butterfly inputs
     - 128
   * - path metrics
     - ``u_pm_file/pm_bank0_q`` and ``pm_bank1_q``, the registers that the
       lane reads
     - 768

Slot order
----------

Within a lane the registers follow the crossbar order: operand by operand in
the order of ``SLICE_OPERANDS``, and bit by bit within an operand. They fill
columns of ``SLOT_ROWS`` rows from the top down, so that consecutive bits of
an operand lie one above the other and a new operand starts where the last one
ended. The columns of a band are spread evenly across the lane's share of the
core width.

A path-metric register goes to the lane that reads it. In cycle c of a step,
lane l, butterfly b reads states ``j = 2 x LANES x c + 2l + b`` and
``j + 32``, so state s belongs to lane ``((s mod 32) / 2) mod LANES`` and
butterfly input ``2b + s / 32`` (low and high metric of butterfly 0, then of
butterfly 1). The registers of a lane are ordered by input, bit, bank and
cycle. At LANES = 2 each column then holds the 16 registers (two banks, eight
cycles) that one bit of the read select chooses from. The four inputs of a
lane take 48 columns, butterfly 0 in the west half of the lane and butterfly 1
in the east half, each under the add-compare-select registers of the same
butterfly.

Bands
-----

The first band starts two rows below the north band (the lowest edge of the
north-flush macros, less the halo), and each further band starts
``SLOT_ROWS + 4`` rows lower, so that the placer has four free rows between
bands for the logic of the stage. With 16 rows a band is 4.32 um tall and the
five bands take 27 um of the middle band. A slot that falls on a macro, its
halo or a placement blockage is skipped, so a column folds around it and the
band takes further columns, down to a pitch of two register widths.

Each register is moved to the nearest free site within ``SLOT_TOLERANCE`` of
its slot in the same row, and the script stops (FLW 52) if any register finds
none. The slot file (``slots.txt`` in the build folder) lists each register
with its slot in um and its group (``lane0.band2``, ``lane1.pm``).

Changes of LANES or of the operand list
---------------------------------------

The script takes the number of lanes from the instance names it finds and
gives each lane an equal share of the core width, so LANES = 2 uses half the
width a lane and LANES = 4 a quarter, one tile each. The path-metric
assignment uses the same count. A change of the operand list needs only the
settings below. An operand that matches no register gives a warning (FLW 55),
since some registers exist at one lane count only.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Use
   * - ``SLICE_LANE_PATH``
     - ``gen_lane[*].u_lane``
     - instance path of a lane, ``*`` for the lane number
   * - ``SLICE_OPERANDS``
     - operand names, bands separated by ``|``
     - slot order within a lane
   * - ``SLICE_PM_PATH``
     - ``u_pm_file``
     - instance path of the path-metric file
   * - ``SLICE_PM_REGISTERS``
     - ``pm_bank0_q pm_bank1_q``
     - the banks, bank 0 first
   * - ``SLICE_PM_WIDTH``
     - 12
     - metric width, state s in bits ``12s`` to ``12s + 11``
   * - ``SLOT_ROWS``
     - 16
     - rows in a column
   * - ``SLOT_TOLERANCE``
     - 1.0 um
     - largest distance from the slot

Placement around the slots
--------------------------

The slotted registers are locked before global placement, so the placer keeps
them and arranges their logic around them. Slotted after global placement,
they left their logic behind (run r02). Detailed placement locks them again
while it legalizes the other cells. Every later stage that moves cells
(repair, the clock tree, repair after the tree and at global route) calls the
``legalize`` procedure of ``flow/load.tcl``. It locks each slotted register
that still fits its site, so that detailed placement moves the other cells
around it. A register that repair has resized so that it overlaps a fixed cell
or another slotted register is legalized with the rest, and the slot check
then measures how far it went.

Slot check
----------

``scripts/check_slots.py`` reads the slot file and a placed DEF and reports
the distance of every register from its slot, the worst distance of each group
and the worst overall. It fails on any register farther than 1 um or missing.
It runs after detailed placement and after every stage that moves cells
(repair, clock tree, repair after the tree, repair at global route), each of
which writes a DEF, and the next stage waits for it. CI runs it after global
placement, and ``make signoff`` on the final DEF.

Results
-------

At LANES = 2 the script slots 3,458 registers in 10 groups (961 a lane and
768 path-metric registers a lane). After global placement and after detailed
placement the worst register lies 0.696 um from its slot (run r06). At
LANES = 4 the script slots 5,112 registers (894 a lane and 384 path-metric
registers a lane), but the flow has not yet run past the bit-slice stage
there, nor past detailed placement at LANES = 2.

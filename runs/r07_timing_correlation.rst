r07: timing correlation between the flow and sign-off
=====================================================

The r05 layout was rebuilt from an empty build folder with the flow of commit
``095dec6`` on the frozen RTL (``118590b``). Every stage up to the route is
unchanged from r05, and the rebuild gave the same layout: 88,917 cells, the
same hold buffers and the same sign-off slack to 0.1 ps. Detailed routing
took 3,587 s this time (6,235 s in r05), again with 0 violations.

On that routed design the flow's final report of r05 read setup +182 ps at SS
where sign-off read -179.6 ps. We reported sign-off's worst path, from
``u_bank0/rdata[22]`` to ``gen_lane[0].u_lane/m1_carry[3][20]``, three ways on
the same ``final.odb``:

- the flow as its final stage ran up to this run (``extract_parasitics``
  alone), in ``reports/r07_path_flow_before.txt``;
- the flow with the extracted SPEF read back for each corner, in
  ``reports/r07_path_flow_after.txt``;
- ``signoff run signoff/bcp.toml --only slack``, in
  ``reports/r07_path_signoff.txt``.

Cause
-----

``extract_parasitics`` keeps its RC networks in the database, and the timer
does not see them until the SPEF is read back. The final stage and the views
stage (``CLOCK_TREE_BUILT=extraction``) extracted, wrote the SPEF and timed
without reading it, so every net was timed with pin loads only.
``report_parasitic_annotation`` shows it directly::

    before:  Found 90147 unannotated drivers.
    after:   Found 174 unannotated drivers.

The 174 left are ports and tie nets. Without wires the clock tree is 135 ps
faster at the launch register and 82 ps faster at the capture register, and
every net delay on the path is lost:

.. list-table::
   :header-rows: 1

   * - Item (SS)
     - Flow before
     - Flow after
     - Sign-off
   * - launch clock at ``u_bank0/rdata[22]/CLK``
     - 186.5 ps
     - 321.8 ps
     - 321.8 ps
   * - data arrival at ``m1_carry[3][20]/D``
     - 779.3 ps
     - 1,338.1 ps
     - 1,338.1 ps
   * - capture clock at ``m1_carry[3][20]/CLK``
     - 1,155.3 ps
     - 1,237.0 ps
     - 1,237.0 ps
   * - uncertainty
     - 30.0 ps
     - 30.0 ps
     - 30.0 ps
   * - library setup time (slew at D 14 ps before, 226 ps after)
     - 23.7 ps
     - 48.5 ps
     - 48.5 ps
   * - slack
     - +322.2 ps
     - -179.6 ps
     - -179.6 ps
   * - whole design, SS setup WNS / TNS
     - +182.0 ps / 0
     - -179.6 ps / -24,017 ps
     - -179.6 ps / -24,020 ps
   * - whole design, FF hold WNS
     - -28.5 ps
     - -4.0 ps
     - -4.0 ps

The derates of the SDC (5% on cells and nets, early and late) sit inside each
delay in both tools. The SRAM clock pins that the tree stage moves onto their
registers' leaves time the same in both, since both read them from the
database. Each cell and net delay of the path agrees line by line once the SPEF
is read.

Fix
---

``annotate_extraction`` in ``flow/load.tcl`` (commit ``095dec6``) extracts,
writes the SPEF and reads it with ``read_spef -corner`` for each corner. The
final stage, the views and the ECO stage use it. The flow's final report of
this run gives setup -179.6 ps and TNS -24,017.4 ps at SS and hold -4.0 ps at
FF, within 0.1 ps of sign-off.

Hold buffers by class
---------------------

The final report now counts hold buffers by where a chain of them ends. On this
layout (the same as r05)::

    hold buffers 8750: SRAM inputs 2657, scan-in hops 1327, input ports 411, functional paths 4355

Not checked
-----------

Only the ``slack`` group of sign-off ran on this layout. The path comparison
is at SS in the functional mode; the FF hold figure agrees as a whole-design
number and was not compared path by path.

r08: hand-off views of the routed design
========================================

The chip team builds two blocks into the modem, so it needs the block's
abstract and timing models beside the GDS, netlist and SPEF. We built them
with ``make -f flow/Makefile handoff`` (flow of commit ``ec05a17``, 4 threads)
in a build folder that held copies of the final database, SPEF, netlist,
abstract and GDS of the r05 layout as rebuilt for run r07 (timing
correlation), on the RTL frozen at ``118590b``. The final database and GDS
were taken as they were (``-o``), so only the views and the gathering ran.
The final report of that rebuild, with the SPEF read back, gives the figures
of r05's sign-off: setup WNS -179.6 ps at SS, hold -4.0 ps at FF, 88,917
cells and 8,750 hold buffers.

Views
-----

Each corner's model is written by ``write_timing_model`` in a session of its
own, on the final SPEF read back for that corner, from the functional SDC
without ``set_driving_cell``. Each model holds the same arcs at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Arc
     - Count
     - Pins
   * - setup and hold
     - 135
     - sample and result stream inputs, AHB inputs but ``htrans[0]``, ``scan_in``
   * - setup only
     - 2
     - ``core_rst_n``, ``hresetn``
   * - clock to output
     - 102
     - every stream and AHB output and ``irq``
   * - combinational
     - 2
     - ``core_rst_n`` to ``s_in_ready`` and ``r_out_valid``

``scan_out`` has no arc, since ``scan_en`` is held low in functional mode.
The sessions took 116 s (SS), 97 s (TT) and 144 s (FF). The SS session reads
setup WNS -177.2 ps on the SPEF, against sign-off's -179.6 ps with the
driving cell on the clock port. A second SS session wrote a Liberty file and
arrival file equal byte for byte to the first, and so did all three corners
again after the views script changed its message numbers (``5d4c1e9``).
``signoff run --only rebuilt`` passes 7 of 7 items against the committed
copies.

Two blocks on the views
-----------------------

``make two-instances VIEWS=build/handoff`` links two blocks by the LEF and
the Liberty views, on shared clock and reset ports, and times each budgeted
pin from the mean clock arrival. Every corner passes, 440 pins each. To see
what the views lose, we timed the same ports on the final database and SPEF
with the functional SDC, one corner a session. Worst slack in ps at SS:

.. list-table::
   :header-rows: 1

   * - Ports
     - Block setup
     - Views setup
     - Block hold
     - Views hold
   * - ``s_in_data``, ``s_in_valid``
     - 79.7
     - 119.5
     - 118.8
     - 144.0
   * - ``s_in_ready``
     - 355.4
     - 365.7
     - 126.8
     - 179.0
   * - ``r_out_ready``
     - 98.6
     - 136.8
     - 131.2
     - 146.8
   * - ``r_out_data``, ``r_out_valid``, ``r_out_last``
     - 335.7
     - 326.4
     - 68.1
     - 126.7
   * - AHB inputs
     - 777.1
     - 802.7
     - 40.7
     - 45.5
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - 1,011.5
     - 1,009.0
     - 74.2
     - 102.9

At FF the views are up to 23 ps optimistic in setup (``s_in_data``) and
31 ps in hold (``r_out_data``). The models carry one table an arc, taken from
the late paths. A clock-to-output arc is therefore the late delay in a hold
check too, and a setup arc counts the capture clock late, so the views gain
the early and late derate spread. Every port meets its budget at the block
level, so the block itself is not in doubt, but a top-level check on these
views is optimistic by up to 40 ps of setup and 59 ps of hold at SS. Views made
with the early derates, for reading with ``-min``, would close the gap. They
were not made.

With ideal clocks the timer takes each model's clock tree delay off its arcs
(209 ps at SS on an earlier trial), so the two-block test propagates its
clocks.

Fault
-----

``tests/faults/slow_output.py`` adds 600 ps to the clock-to-output tables of
``r_out_valid`` in the SS view. ``make two-instances`` then fails with
``u_bcp0/r_out_valid misses its output budget by 230.7 ps (setup)``, and
``signoff run --only faults`` counts the fault caught (7 of 7 items).

Not run
-------

- The whole sign-off on this database and ``make signoff`` with the views
  built ahead of the sign-off command.
- The views of the closing run. The committed views come from the RTL of
  ``118590b``, so the closing run must rebuild them and replace the copies
  under ``views/`` before ``rebuilt`` can pass.
- A check that the chip team's own tools read the Liberty files. They give
  ``VDD`` and ``VSS`` as plain inputs, since ``write_timing_model`` writes
  them so.

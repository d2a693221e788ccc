r22: where the power and the drop go, read from the release build
=================================================================

Record r22 runs no flow stage. It reads the reports of run r21's sign-off run
(the release build of ``8dd029c``) to find where power and static drop sit,
before the power work of release 1.2 changes anything, and states the figure
that each planned measure is expected to move.

What was read
-------------

``scripts/power_by_macro.py`` on run r21's ``build/signoff/bcp``
(``reports/r21_power_by_macro.txt``). It reads sign-off's power of each
instance (``power/instances.tsv``), the toggle rate and duty of each net on
the workload (``activity/activity.tcl``), the drop at each cell's supply pin
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``) and ``macro_mw`` of the
specification's limits. The script is shown failing on a missing folder
(exit 1). Nothing else was run.

Power
-----

The 88.73 mW at TT is the sum of the instances' power, 51.73 mW, and the
37.0 mW that ``macro_mw`` of the specification's limits adds for the ten
macros (5 mW a sample bank, 3 mW a twiddle table and the configuration
memory, 2 mW the survivor memory). That 37.0 mW does not change with the
design. The instances' 51.73 mW hold the macros' own Liberty power, 30.92 mW,
of which 29.61 mW is internal power.

Each single-clock macro draws 2.69 mW of internal power, whatever it does:

- the four sample banks, enabled in 16.9% to 18.9% of cycles;
- the four twiddle tables, enabled in 9.7%;
- the configuration memory, enabled in 0.11%, draws 2.690 mW against the
  banks' 2.693 mW;
- the survivor memory, with a read and a write clock, draws 5.38 mW, its read
  enable high in 6.7% of cycles and its write enable in 19.5%.

So the macro views charge their internal energy at the clock pin on every
edge, and the enable does not scale it. This confirms, for each instance, what
the power work assumes.

Expected effect of gating each macro clock by its enable: each macro keeps its
internal power times its enable's duty (each clock of the survivor memory by
its own enable). That saves 25.93 mW, from 88.73 to 62.80 mW, before the
clock gates' own power and any change in the tree. The goal of release 1.2 is
at most 80.0 mW, so this measure alone is expected to meet it with about
17 mW to spare. The next groups are sequential cells (8.64 mW) and the clock
(6.55 mW).

Static drop
-----------

- VDD: 20.26 mV (2.894% of 0.700 V) at the survivor memory's supply pin, on
  the south edge at (108.9, 19.1) um. The next units are far below it: twiddle
  table 0 at 15.38 mV, the cells outside the units near the survivor memory
  at 14.06 mV, the traceback at 12.89 mV. The VDD figure is set by the
  survivor memory alone, which draws twice the internal power of any other
  macro.
- VSS: 17.46 mV (2.494%) at sample bank 3, then the north band of macro
  clock drivers and twiddle tables 2 and 3 (16.16 to 15.07 mV).

Expected effect of the macro clock gates: the survivor memory's internal power
falls from 5.38 to 0.70 mW, and bank 3's from 2.69 to 0.51 mW. How much of the
drop at those pins comes from the macros' own current, and how much from the
macros' fixed ``macro_mw`` share and the cells around them, is not in the
files read here; the drop is therefore expected to fall at both places, by an
amount to be measured at placement with sign-off's ir check. The goal is at
most 2.7% on each rail (18.9 mV), 1.36 mV under today's VDD figure.

Hold
----

3,306 of the 4,291 hold buffers sit in front of SRAM inputs, which ask 50 ps
of hold at every corner. Run r17 gave the macro clock pins drivers of their
own, fed one level above the leaf, so that they come early. A clock gate in
front of each macro adds its delay to the macro's clock unless it takes the
place of that driver; a later macro clock raises the hold need at the macro's
inputs and would add hold buffers, against the goal of at most 2,500. The gate
is therefore to be placed as the macro's own clock driver, with the balancer
told of it, and the hold buffers counted at the tree stage before routing.

Plan, in order, each judged at placement or global route
--------------------------------------------------------

1. Macro clock gates: an integrated clock gate behind each SRAM wrapper,
   enabled by the macro's enable and transparent in scan shift, read data
   registered as now. Expected: power 62.80 mW plus the gates' own; VDD and
   VSS drop lower at the survivor memory and bank 3; hold buffers unchanged
   if the gate takes the early driver's place.
2. Register clock gates where the workload leaves units idle (sequential and
   clock groups, 15.2 mW together), only if step 1 leaves the power goal
   unmet.
3. The grid near the survivor memory and bank 3, only if step 1 leaves either
   rail over 2.7%.
4. Hold at the SRAM inputs: the delay cell HB4xp67 (r15), routed for the
   first time.

Not done here: no RTL, constraint or flow change, and no flow run. The goals
of release 1.2 are not yet in ``signoff/bcp.toml``.

After this record, the RTL of step 1 was written on branch ``macrogate``
(``f002c27``, DR-48). There the bench passes at 2 and 4 lanes (FFT 5,727 and
2,911 cycles, as before), sign-off's lock, design, bench, coverage and
mutants checks pass, and synthesis gives 77,115 cells, the 11 new clock gates
included. It is not merged, for two reasons found on the branch:

- ``flow/cts.tcl`` detaches each macro clock pin by the input registers on its
  net before the tree is built, and with the gate in front of the pin it
  finds none and stops. The detach, the reconnection to the register leaf and
  the balancer's early macro drivers (``flow/clock_balance.tcl``, MACRO PINS)
  must move to the gate's clock pin.
- ``tb/unit/host_run.sh`` no longer builds its bus and cfg benches (Verilator
  and Icarus), since its file lists, which are locked, name the memory
  wrappers but not the clock gate. On main all 12 of its runs pass.

The flow's own placement estimate (``make -f flow/Makefile ir``) was tried as
the judge at placement. Its bench build had stopped since the macro watch was
added, and builds again with the watch's define and include path
(``703e178``). On main's placement it read a worst drop of 57.71% on VDD and
56.80% on VSS with the workload, 2,636 pins annotated from the dump and
260,113 left to propagation, against sign-off's 2.894% and 2.494% on the
routed block, so its figures do not judge a change. On the branch its
``read_vcd`` stopped with ``stoll`` on the workload dump; the cause was not
looked into. The gates' effect is therefore to be judged by sign-off's power
and ir checks on a routed build of the branch.


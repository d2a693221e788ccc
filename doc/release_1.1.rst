Amravati-BCP release 1.1
========================

Release 1.1 hands the block ``bcp`` to chip integration as one flat hard macro
of 217.728 x 168.480 um in ASAP7, with ``core_clk`` at 1.0 GHz at SS and
``hclk`` at 400 MHz, built with LANES = 2. The block is **signed off**: a
clean build of the release commit, made by ``make signoff`` alone, gave
SIGNOFF PASS with the committed views rebuilt, and every one of our own checks
passed.

The figures come from run r21 (``runs/r21_release_run.rst``): ``make signoff``
in a fresh clone of commit ``8dd029c`` beside the locked limits, from an empty
build folder, with the flow's 12 threads. The tag ``v1.1`` stands on a later
commit that adds this run's record, report excerpts, pictures, documents
and scripts that compare builds and read reports, none of which the flow or
``make signoff`` runs; RTL, flow, constraints, views, sign-off configuration
and recorded figures are those of ``8dd029c``.

Contents
--------

- RTL (``rtl/``), the reference model (``model/``) and the self-checking
  testbench (``tb/``), with the bench cases from the model (``tests/cases/``).
- Constraints for the functional and shift modes (``constraints/``).
- The flow from synthesis to the GDS (``flow/``), run by
  ``make -f flow/Makefile final gds``, and ``make signoff`` for the whole
  sign-off with our own checks.
- The hand-off views, built by ``make handoff`` into ``build/handoff/`` (GDS,
  LEF abstract, netlist, SPEF, Liberty at SS, TT and FF in functional mode,
  mean clock arrivals, both SDC files). The LEF, Liberty and arrival files of
  run r20, which run r21 rebuilt, are committed under ``views/``.
- The sign-off configuration (``signoff/``) and the figures that the record
  check compares (``runs/signoff.csv``, from run r20).
- The specification, interface, bit-slice note, integration notes, these
  notes and the review table (``doc/``), and the run records (``runs/``).

Sign-off
--------

``make signoff`` in the clone (run r21, 2 h 21 min at 12 threads) ended
**SIGNOFF PASS bcp: 30 passed; not applicable: frozen, antenna, levels,
record**. ``rebuilt`` passed (7 of 7 items): the views that the run built are
those committed in ``8dd029c``, byte for byte. Every own check passed: the
clock script, floorplan, functional proof, layout faults, reset simulation on
the final netlist and the RTL, scan flush, slots, SLVT share, two blocks on
the views and utilization, each of which is shown to fail on a planted bad
input (``[[fault]]`` entries). The verdict lines are in
``runs/reports/r21_signoff.txt`` and ``r21_own_checks.txt``.

``signoff run signoff/bcp.toml --release`` on the same build ended
**SIGNOFF PASS bcp: 31 passed; not applicable: frozen, antenna, levels**.
Its record check passed with 20 of 20 items: the build's figures agree with
those of ``runs/signoff.csv`` (``runs/reports/r21_release_verdict.txt``).

Run r21 also repeats run r20, the clean build whose views it carries: the
final netlist, the scan chain list, all seven views and every sign-off figure
are equal, and so are the flow's repair, route and ECO lines. Sign-off's
DRC, drawn seven times on the release build (the sign-off run and seeds 1 to
6), judged 219 distinct windows of 374 and found no marker in the rules it
judges.

Changes since release 1.0
-------------------------

Release 1.0 (``76038a5``, run r11) was not signed off: setup at SS missed by
18.9 ps, slew at SS by 13 pins, the rtl check failed on a fault of the check,
and our clock script and utilization check missed. Between the two releases:

- Setup. Repair after the tree and at global route runs with CRPR off, which
  had given every launching clock pin tags of its own (DR-25). Global route
  assigns layers by resistance, where the crossbar's nets had come out at
  twice their estimated capacitance (DR-34). The ECO works to a 25 ps setup
  margin and keeps cells on long nets at their size. Release 1.1 meets setup
  at SS by 23.2 ps.
- Hold. The ECO repairs hold to a 12 ps margin, since its estimates fell
  about 10 ps short at FF (r12, r13). The macro clock pins now come early,
  which took the hold buffers from 5,627 (r11) to 4,291.
- The ECO routes the whole design again after its edits, from the global
  route's guides, and must end clean (DR-37). The route of the changed nets
  alone had stopped on a pin without an access point (r14).
- Clock. The balancer stops counting negative delays, gives SRAM clock pins
  and late leaves drivers of their own (DR-32), and feeds each macro's clock
  driver one level above its leaf (DR-38). A stage after fill swaps clock
  buffers and gates on the latest sinks' paths to SLVT on the final wires
  (DR-40). The ECO's clock sizing trim, whose effect its full route undid, is
  removed (DR-42), and the clock procedures stand in one file (DR-43).
- Utilization. The lane's partial-product compression is split between M1 and
  M2, and the path-metric write groups have clock gates of their own
  (DR-33, DR-35): 56.36% of the frozen core at synthesis, against 57.76% in
  release 1.0 and the target of 56% +- 0.5.
- The rtl check. Synthesis maps unpacked arrays to flops before ``synth``, so
  that registers keep the RTL's names, and sign-off's rtl check passes.
- The scan chains. The clock stage reads the chain stage's own list and
  checks it against the database before reordering (DR-39).
- The testbench checks each macro's chip enable against the rule of the
  specification (Amravati-BCP specification, Memories), which catches three
  mutants that had survived.
- Repeatability. The flow runs on a pinned 12 threads, every stage repeats at
  that count (run r19), and ``scripts/stage_hashes.sh`` gives the digest of
  each stage's database so that two builds can be compared (DR-41). The hold
  buffer count is reconciled with repair's messages (DR-44).

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (r11)
     - Release 1.1 (r21)
   * - Setup at SS
     - 0
     - -18.9 ps
     - +23.2 ps
   * - Hold at FF
     - 0
     - +4.1 ps
     - +3.1 ps
   * - Slew
     - 320 ps
     - 13 pins over at SS, worst 358.3 ps
     - none over, worst 304.7 ps at SS
   * - core_clk insertion and skew at SS (our script)
     - 350 and 50 ps
     - 352.3 and 73.8 ps
     - 316.6 and 43.6 ps
   * - Utilization of the frozen core at synthesis
     - 56% +- 0.5
     - 57.76%
     - 56.36%
   * - SLVT share
     - 35%
     - 9.93%
     - 1.90%
   * - Hold buffers
     - about 2,500 planned
     - 5,627
     - 4,291
   * - Static IR drop, VDD
     - 3%
     - 2.92%
     - 2.894%
   * - Power at TT, workload
     -
     - 90.1 mW
     - 88.73 mW
   * - Scan flops, chains flushed
     -
     - 10,640, 17 of 17
     - 10,873, 17 of 17
   * - rtl check
     - pass
     - failed (a fault of the check)
     - pass

The release 1.0 column is taken from its release notes (Amravati-BCP release
1.0, Closed and Open); release 1.1's from run r21.

Open
----

Nothing that sign-off judges is open: ``signoff/pending`` has no rows. These
stay open, and are listed in the README with their figures:

- Hold buffers: 4,291 against about 2,500 planned, 3,306 of them in front of
  SRAM inputs whose models ask 50 ps of hold at every corner (DR-11, DR-36).
- Thin margins: FF hold +3.1 ps on bank 2's write-data pin, and static IR
  drop on VDD 2.894% against 3%.
- Power: the macros draw 67.92 of 88.73 mW; idle banks were not examined.
- DRC: 155 of the die's 374 windows were judged in none of the seven draws
  of run r21; 91 of them lie at least half over a macro, which DRC takes as
  its LEF pins. The draws favour windows with logic, so more seeds would add
  few new windows. No other deck run judges the rest.
- The database files of the routing stages do not repeat byte for byte,
  while their DEF, guides and logs do (DR-47); the layout repeats only at the
  flow's 12 threads, since the chain stage's database depends on the thread
  count (r19).
- The router's stop in r14 on a pin without an access point is not explained
  (DR-37).
- ``tests/rtl_row/run.sh`` ends "not reproduced", a listed miss.
- No fault model or test patterns; the capture cycle in test mode is not
  timed; the timing views carry the late delay only.

For integration
---------------

- Time the block with the Liberty views and the mean clock arrivals, as the
  integration notes describe (Amravati-BCP integration notes, Port budgets
  and timing views). The views of release 1.0 are replaced; a chip timed on
  them must be timed again.
- Feed the rails at the bump points of the integration notes (Power); the IR
  figure rests on them.
- The macros have a typical view only, with a 10% derate in timing, and
  their power is the specification's estimate.

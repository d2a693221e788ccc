# Amravati-BCP

Amravati-BCP is the reconfigurable baseband coprocessor of a Wi-Fi and LTE
modem: lanes that run radix-2 FFT butterflies, complex multiply-accumulates,
Viterbi branch metrics and add-compare-select with traceback, a
bit-manipulation unit (scrambler, convolutional encoder with puncturing, block
interleaver), address generators and bank crossbars, a configuration manager
that runs chains of 256-bit kernel descriptors, and an AHB-Lite target, around
ten SRAM macros. It is one flat block, `bcp`, in ASAP7 with `core_clk` at
1.0 GHz at SS and `hclk` at 400 MHz. The sizing rule of the specification set
LANES = 2 after the first synthesis. The block is **not signed off**: it has
been taken through placement, and clock tree, routing and the full sign-off
run are still to come.

![Placed design](doc/images/placed.png)

The placed design of run r04 (commit `62e0728`): twiddle tables and sample
banks along the north edge with the register channels between them, the
configuration memory in the south-west corner with its blockage, the
survivor memory on the south edge, and the bit-slice columns across the
middle.

## Targets and results

Figures come from the runs named in the last column; `runs/index.rst` holds
the table of runs and a record of each. The README's placement figures are
those of commit `62e0728` (run r04), the IR figure that of `ffa4f40` (run
r03), and the bench figures those of commit `bbbbe79`, whose RTL and
bench are unchanged since.

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup at SS, OCV 5%, 30 ps uncertainty | 1.0 ns | WNS +0.2 ps placed, -220 ps at global route; not routed | r04 |
| hclk | 2.5 ns, 75 ps uncertainty | worst hclk path +780 ps at SS, global-route parasitics | r04 |
| Hold at FF and SS | 0 ps, 8 ps uncertainty | FF -14.6 ps, SS +15.4 ps, before the tree and hold repair | r04 |
| Placed WNS before routing | at most 50 ps negative | +0.2 ps | r04 |
| Worst add-compare-select path (DR-12) | 1.0 ns loop | +103.8 ps | r04 |
| Port budgets | 400 / 450 / 1,250 ps from the mean clock arrival | sdc and constrained pass in `signoff run --early` | CI |
| Outline | 1.3:1, 56% utilization | die 217.73 x 168.48 um, core 213.41 x 164.16 um, 56.2% planned, 59.1% placed | r04 |
| Bit-slice slots | within 1 um | 2,252 registers (every lane pipeline stage and path metric), worst 0.625 um | r04 |
| SLVT share | at most 35% of cells | 0.7% (568 of 80,562) | r04 |
| Signal layers | M2 to M7, M8 and M9 for power | set in the flow; not routed yet | r04 |
| Static IR drop | 3% a rail at TT | 12.5% VDD, 15.8% VSS at placement with default activity; the workload figure is not credible yet (open) | r03 |
| FFT of 2,048 points at 4 lanes | at most 2,950 cycles | 2,863.5 (5,727 at LANES = 2) | bench, `signoff` goals |
| Trellis step at 4 lanes | at most 4.05 cycles | 4.0 (8.0 at LANES = 2) | bench, `signoff` goals |
| Cells | about 53,000 | 79,148 at synthesis, 80,562 placed | r01, r04 |
| Bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass, coverage passes, 28 of 30 and 19 of 20 | `signoff --only` |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with
  each finding's test or run named.
- The bit-exact reference model (`model/`), its FFT check against a
  floating-point DFT, and the bench cases it generates (`tests/cases/`).
- The full-size RTL of every unit (`rtl/`), with all ten macros.
- The self-checking testbench (`tb/`, ten runs, about 3 s in Verilator).
  `signoff run signoff/bcp.toml --only lock,design,bench,coverage,mutants,goals`
  ends SIGNOFF PARTIAL with nothing failing.
- Constraints for both modes (`constraints/`) and the flow through placement
  (`flow/`), with placed timing at SS met and every lane pipeline register
  and path-metric register within 1 um of its bit-slice slot.

Open:

- Scan stitching, clock trees, hold repair, routing, GDS and the whole
  sign-off run. The global-route estimate reads -220 ps. Its worst paths run
  from one address-generator token that selects the whole read crossbar into
  the M1 registers (runs/r04); the fix is copies of that token in the RTL.
- IR drop. At placement, with the plan's bump points and default activity,
  the drop is 12.5% on VDD and 15.8% on VSS against 3% (runs/r03). The block
  draws about 7.7 W/mm2, four times the density the bump plan was sized for,
  so the grid needs work. The workload estimate (76%) rests on activity that
  OpenSTA propagates without a bound and needs a gate-level workload
  simulation.
- The cell count is 49% over the 53,000 of the requirements. The lanes (about
  15,400 cells each against 6,500 planned) and the bit-manipulation unit
  (14,900 against 3,500) are the large items; runs/r01 gives the reasons.
- The path-metric file is held in shift chains, not the ping-pong file with a
  4:1 select that the requirements describe (review finding DR-17).
- The bit-slice script slots the butterfly pipeline (M1 to RS) and the
  path-metric registers. The lanes' accumulators and the registers that
  prepare the add-compare-select a cycle ahead are left to the placer.
- Three mutants survive. Each changes only an idle read of a macro whose data
  no user takes, so no port shows it.
- The locked limits give a planned size of 106,000 cells, twice the
  requirements' 53,000. It stands in `signoff/pending` as `planned_cells`.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with
NumPy and pytest, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci` (what `.ci/run` calls). It runs the model's
tests and FFT check, checks that the committed cases equal the generator's,
runs `signoff run signoff/bcp.toml --only lock,design,bench,coverage,mutants,goals`,
takes the flow through global placement with the slot and floorplan checks,
and runs `signoff run --early` on the placed database. It prints
`ci: N passed, N failed`.

Other targets:

| Command | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `bash tb/run_bench.sh [--lanes 4]` | the bench outside sign-off, at either lane count |
| `make -f flow/Makefile place report` | synthesis through timing repair, then the reports and picture |
| `make -f flow/Makefile bumps` | the bump feed points for `[power]` in `signoff/bcp.toml` |

Every flow stage saves its database in `build/flow/` and reruns only when the
content of its scripts, settings or sources changes. `build/` is not
committed.

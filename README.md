# pteropod-fes

pteropod-fes is the catheter front-end sequencer of a solid-state IVUS console.
It receives two 12-bit ADC lanes at 100 MHz, checks every firing's header
against a 64-entry sequence table, corrects each sample for gain, whole and
fractional delay, stores four firings as one aperture in eight SRAM banks, and
sends the aperture out depth-major as 16-bit samples on a forwarded 60 MHz
clock. It drives the seven catheter select lines, calibrates its corrections
in the background and is controlled over an SPI slave. The chip is one flat
level, `pteropod_fes`, in IHP SG13G2 at 120 MHz, with 76 pads and 11 SRAM
macros. It is not signed off: the open items are listed under Status.

![routed chip](doc/images/routed.png)

The routed chip with its seal ring and fill (`make image-routed
FLOW_VARIANT=base_eco`, the ECO variant `base_eco` of commit 52df504, on the
earlier 2,613 um die): eight 512x64 banks in two columns in the north, the
three 64x64 tables on the south edge, the logic between them, and the pad ring
with the core clock pad at the east end of the south side. The placed chip is
doc/images/placed.png (commit 4ac1a88). The product variant is now `chip`, on
the 2,594 um die of the 52% outline; its whole `make signoff` from an empty
build folder has started on commit 3045394 and has not finished.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Die area | 6,728,836 um2 at most (52% starting utilization) | `chip`: 2,594 um square, 6,728,836 um2, core 1,869.12 x 1,871.1 um; 55.4% placed with scan and taps. `base`: 2,613 um square (50.9%) | runs/outline.rst, `make check-floorplan` |
| Setup, every mode, slow corner | 0 ns or more | `base_eco`: +0.193 ns, recovery and removal met in every mode at every corner (whole sign-off). `chip2`: +0.26 ns after the tree (flow estimate, slow corner alone); not yet extracted | runs/eco_base.rst, runs/tree_and_hold.rst |
| Hold, every mode, slow, typical and fast | 0 ns or more | `base_eco`: -0.025 ns (fast, 8 inputs of bank 2) and -0.077 ns (slow, one scan head). `chip2` after the tree, flow estimate: +0.10 ns at the fast corner, -0.86 ns at the slow corner at the ADC input registers in capture and the scan heads, which go to the ECO | runs/eco_base.rst, runs/tree_and_hold.rst |
| Clock insertion delay | 3.5 ns at most | `chip2` after the tree: `clk` 2.770 to 2.953 ns over 4,496 sinks, SRAM clock pins included (slow corner, placement parasitics). `base_eco` extracted: 2.508 to 3.332 ns | runs/tree_and_hold.rst, `make check-clock-tree` |
| Clock skew | 0.6 ns at most | `chip2` after the tree: `clk` 0.183 ns, `adc_clk` 0.030, `spi_sck` 0.011, `clk_div2` 0.098 ns (placement parasitics); not yet extracted. `base_eco` extracted: `clk` 0.824 ns, over the limit | runs/tree_and_hold.rst, runs/eco_base.rst |
| Slew and capacitance | Liberty's limits; clock pins 150 ps | `base_eco`: pass at every corner (37 of 37 items) | runs/eco_base.rst |
| Static IR drop at the simulated power | 1.6% at most | `base_eco`: 0.95% (11.4 mV) on VDD at 106.9 mW; the feed points move with the outline (`make feed-points`) | runs/eco_base.rst |
| Power of the BIST run beside the workload | below the workload's peak (finding R10) | `base_eco`: 73.8 mW against 106.9 mW | `scripts/power_bist.sh` |
| Frame marker to catheter select | 8 cycles at most | 6 cycles | testbench, all runs |
| Aperture drain | 16,384 cycles at most | 16,384 cycles | testbench, all runs |
| Spare-cell distance | 200 um at most | `base_eco`: 186.9 um at most, 73 clusters | runs/eco_base.rst, `make check-spares` |
| Decap in free gaps of four sites or more | every gap | `base_eco`: every gap | runs/eco_base.rst, `make check-decap` |
| Global route overflow | none | `chip2`: 0 on every layer. `base`: 0, spine map in doc/images/congestion_spine.png | runs/tree_and_hold.rst |
| DRC with density and antennas, LVS | no marker, no waiver | `base_eco`: DRC and LVS pass on the sealed and filled GDS. `chip` (whole run of 3045394): the first detailed route ends with no violation at its 41st iteration; DRC and LVS not yet run | runs/eco_base.rst |
| Antennas | none | `chip2`: 52 nets after the first detailed route, 9 after one repair round that takes decap out beside the gates (the run was stopped in its second round). `base_eco`: 2 nets | runs/tree_and_hold.rst, runs/eco_base.rst |
| Memory BIST on all 11 macros | passes on the final netlist | passes on the final netlists of `base` and `base_eco`, every run from four starts | sign-off `gatesim` |
| Size | about 31,000 cells, `TAPS` 2 to 6 | `TAPS` 2: 29,243 cells without buffers and ties; 1,901 delay cells in `chip2` after the tree against 2,032 in `base` (2,585 final) | sign-off `size`, runs/tree_and_hold.rst |
| Coverage | 90% of lines and branches | 99.0% and 97.3% | sign-off `coverage`, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | sign-off `mutants`, in CI (runs/mutants.rst) |

`base` is the flow of commit 848a2c9, routed to its sealed and filled GDS; its
whole `make signoff` ran at commit 2420853 (runs/signoff_whole_base.rst).
`base_eco` is its ECO by edit list, whose whole run at commit d0d8d13 wrote
runs/signoff.csv. `chip` is the 52% outline of commit e6f6f33 through
placement. `chip2` is that placement through the planned clock tree, the
hold sessions, global routing and the first detailed route with the scripts of
commit 2946592, run before the commit; its antenna rounds were stopped and
taken up again beside the whole run. The mutant and coverage figures are from commit
8862fa6 and were repeated by CI on 2946592. The chip has one level, so its
flat timing is the sign-off timing.

## Status

The chip is not signed off.

Closed:

- specification (doc/interface.rst), plan (doc/plan.rst) and review table
  (doc/design_review.rst) with both review rounds
- reference model and generated test cases, full RTL, the self-checking
  testbench, all runs passing; coverage and mutants met and checked in CI
- RTL freeze, as of commit 332c3e8 (doc/plan.rst, RTL freeze): a later RTL
  change needs a reason from a report, a review or a failing test
- constraints for the four modes, `signoff --early` passing on the placed
  database, the floorplan and scan checks, and CI through placement
- the 52% outline: the core sized from the cells, the ADC corner at 115 um,
  the IR-drop feed points derived from the database (runs/outline.rst)
- the planned clock tree and hold by corner (runs/tree_and_hold.rst), the
  ECO by query chained in `make signoff` (runs/eco_query.rst), content stamps
  for every stage, and the hand-off views, pinout and integration notes
  (`make views`, `make pinout`, doc/integration.rst)

Open:

- the whole `make signoff` of commit 3045394 from an empty build folder: it
  has run through synthesis, placement, the tree, global routing and the
  first detailed route (no routing violation left after 41 of its 64
  iterations, 52 antenna nets, as on `chip2`), and is in its first antenna
  round; it goes on from the same build folder, and its result will replace
  the `base_eco` figures above. signoff/pending is empty for it, since a row
  with nothing under it fails the sign-off
- antennas after detailed routing: the violations sit on nets that cross the
  bank rows on TopMetal1 (ratios up to 2,500 against 200), and each repair
  round costs a detailed route of 30 to 45 minutes; the ECO takes what the
  flow's rounds leave
- the bank inputs keep about 1,600 delay cells against the plan's budget of
  about 1,500: the SRAM inputs need 0.41 ns of hold at the fast corner
- `HOLD_SLACK_MARGIN` and `SETUP_SLACK_MARGIN` stay at 0.1 and 0.2 ns: the
  estimate's error against sign-off was measured on `base_eco` (hold at the
  fast corner: median 0, 1st percentile -0.125 ns; runs/tree_and_hold.rst)
  and is to be measured again on the planned tree's extracted database
- a `COMMAND` write with both `soft_reset` and `bist_start` set is neither
  specified nor tested
- release 1.0 and the `--release` run wait for a signed-off database

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: units, clocks, modes, memories, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, tables and every outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | pad order, board timing, constraints and views |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the machine: Yosys with read_slang,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
Sign-off is the machine's `signoff` command, which the project needs but does
not contain. Only its SIGNOFF PASS counts as signed off.

## Test

```
make ci
```

runs the reference model's self-test, `signoff run signoff/pteropod_fes.toml
--only lock,design,bench,coverage,mutants`, the four-state simulation, the
flow through placement on 8 threads, `signoff run --early` on the placed
database, and the floorplan and scan checks, and ends with a line counting the
steps that passed and failed. CI calls it from `.ci/run`. From a clean clone
of commit 2946592 with an empty `HOME` (4 threads) it gave `7 passed, 0
failed` in 30 minutes. The commits after it change records, documents, the
pending list (emptied) and the route's antenna rounds and router iterations,
which CI does not reach; `signoff run --only lock,design` passes on them.

## Build

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow's databases under `build/flow` |
| `make cts`, `make route`, `make final`, `make gds` | clock tree, routing, final database, sealed and filled GDS |
| `make views` | from the final database: the LVS and simulation netlists, the SDC of each mode, SPEF and Liberty for each corner, the LEF abstract and the pinout, each with its check |
| `make pinout`, `make feed-points` | doc/pinout.rst from a database, checked against the RTL's ports; the IR-drop sources of the sign-off configuration |
| `make signoff` | the chip rebuilt to its routed database, the ECO rounds, the last round's GDS and views, the whole sign-off, the BIST power run (`scripts/power_bist.sh`) and the project's own checks; `SIGNOFF_ARGS` passes options such as `--record` |
| `make integration-figures INTEGRATION_SOURCE="chip_eco, commit abc1234"` | doc/integration_figures.rst, the run figures of doc/integration.rst, from the output of one whole `make signoff` (`INTEGRATION_SIGNOFF`, `INTEGRATION_VARIANT`, default `FLOW_VARIANT_eco`) |
| `make check-spares`, `check-decap`, `check-utilization`, `check-clock-tree`, `scan-sim` | the project's own checks on the final database |
| `make image-routed` | the layout picture from the sealed GDS |
| `make eco` | the ECO rounds on the final database: each finds its edits from its source's own timing and antenna check (`flow/eco_find.sh`), into `FLOW_VARIANT_eco1` and then `FLOW_VARIANT_eco` (flow/eco.mk) |
| `make cases` | tests/cases regenerated from the reference model |
| `make taps-sweep` | lint and synthesis of a lane at every `TAPS` from 2 to 6 |

The default variant is `chip`. An ECO round is built and checked as any
other: `make FLOW_VARIANT=chip_eco gds views checks scan-sim` gives its sealed
GDS, hand-off views (under `build/flow/views/chip_eco`) and the project's
checks. Every stage is cleaned and rebuilt when its scripts or settings change
in content, and an ECO round when its source database does.

`build/` holds every result and is not committed.

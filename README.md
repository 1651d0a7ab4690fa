# pteropod-fes

pteropod-fes is the catheter front-end sequencer of a solid-state IVUS console.
It receives two 12-bit ADC lanes at 100 MHz, checks every firing's header
against a 64-entry sequence table, corrects each sample for gain, whole and
fractional delay, stores four firings as one aperture in eight SRAM banks, and
sends the aperture out depth-major as 16-bit samples on a forwarded 60 MHz
clock. It drives the seven catheter select lines, calibrates its corrections
in the background and is controlled over an SPI slave. The chip is one flat
level, `pteropod_fes`, in IHP SG13G2 at 120 MHz, with 76 pads and 11 SRAM
macros.

Releases 1.0 and 1.1 are signed off. Release 1.2, a new mask set with clock
gates, a planned bank clock offset, a registered read conflict and a reset
tree on release 1.1's function, is being built on main and is not signed off.

![routed chip](doc/images/routed.png)

The routed chip of release 1.0 (`make image-routed FLOW_VARIANT=chip_eco` in
the clone of commit ae082bb that made its whole run): eight 512x64 banks in
two columns in the north, the three 64x64 tables on the south edge, the logic
between them, and the pad ring with the core clock pad at the east end of the
south side.

## Releases

| Release | Commit | What changed | Rebuild from a clean clone | Sign-off |
|---|---|---|---|---|
| 1.0 | ae082bb | first tape-out | `git checkout ae082bb && make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` | `SIGNOFF PASS pteropod_fes: 29 passed; not applicable: lock, frozen, rebuilt, levels, record` |
| 1.1 | f113eb7 | a `CTRL` write that sets `run` during memory BIST is refused; metal-only ECO from a spare cell | `git checkout f113eb7 && make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` (release 1.0, then release 1.1 from its database; 1.1's lines in `build/release_signoff.log`) | `SIGNOFF PASS pteropod_fes_1_1: 30 passed; not applicable: lock, rebuilt, levels, record` |
| 1.2 | not yet | clock gates, bank clock offset, registered read conflict, reset tree; release 1.1's function | `make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` on main | not yet run |

Both signed-off lines are from a whole run of commit f113eb7 in a clean clone
with an empty build folder (lock is not applicable in a clone without the
locked limits beside it). The targets and status of releases 1.0 and 1.1 are
in runs/release_1_0.rst, the release 1.1 ECO in runs/release_1_1.rst, and
every run in runs/index.rst.

## Targets of release 1.2

Every target of the specification stays as in release 1.0 (runs/release_1_0.rst).
Release 1.2 adds these.

| Figure | Release 1.0 | Release 1.2 target | Release 1.2 measured |
|---|---|---|---|
| power at the peak workload (`power_mw`, typical) | 104.7 mW | 95.0 mW at most | not yet run |
| standard-cell area (`cell_area_um2`) | 673,830 um2 | 660,000 um2 at most | not yet run |
| worst setup slack, slow corner, every mode | +0.136 ns | +0.136 ns at least | not yet run |
| delay cells at the bank and table inputs | 1,584 | 900 at most | not yet run |
| slew at reset pins, slow corner | 0.74 ns | 0.5 ns at most | not yet run |
| memory BIST power | 72.2 mW | reported, below the workload's | not yet run |

## Test

```
make ci
```

runs the reference model's self-test, `signoff run signoff/pteropod_fes.toml
--only lock,design,bench,coverage,mutants`, the four-state simulation, the
flow through placement, `signoff run --early` and the crossings check on the
placed database, and the floorplan, scan and spare-cell checks, and ends with
a line counting the steps that passed and failed. CI calls it from `.ci/run`.
It also runs the formal equivalence proofs of `tests/formal`, the clock gate
groups of the synthesized netlist and the reset slew check. From a clean clone
of commit 6458e66 with an empty `HOME` it gave `19 passed, 0 failed` in 14
minutes with `NUM_CORES=4`.

## Build

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow's databases under `build/flow`, then the sealed and filled GDS |
| `make route-resume` | the route stage taken up again from its first detailed route (runs/antenna_rounds.rst) |
| `make eco` | the ECO rounds on the final database, found by query (flow/eco.mk) |
| `make signoff` | the chip rebuilt to its routed database, the ECO rounds, GDS and views, the whole sign-off, the BIST power run and the project's own checks; `SIGNOFF_ARGS` passes options such as `--record` |
| `make views` | the hand-off views of the final database, each with its check |
| `make check-spares`, `check-decap`, `check-utilization`, `check-clock-tree`, `check-delay-cells`, `scan-sim` | the project's own checks on the final database |
| `make check-clock-tree-cts`, `check-reset-slew`, `gate-distance` | the clock tree, reset slew and gate distances on the tree stage's or placed database |
| `make pinout`, `feed-points`, `integration-figures`, `image-routed` | generated documents and figures from a database or a whole run |
| `make cases`, `taps-sweep` | test cases from the reference model; a lane at every `TAPS` from 2 to 6 |

Every stage is rebuilt when its scripts or settings change in content. An
ECO round is a variant of its own (`make FLOW_VARIANT=chip_eco gds views
checks`). `build/` holds every result and is not committed.

## Tools

Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit in `$PDK_ROOT`. Sign-off is the machine's `signoff` command, which the
project needs but does not contain. Only its SIGNOFF PASS counts as signed
off.

## Open and weaknesses

Release 1.2 is not signed off. Closed on main: release 1.1's function folded
into the RTL and specification; the 77 clock gates (3,314 of 4,931 registers,
doc/plan.rst, Release 1.2), with the bench passing 12 of 12 runs, coverage
99.1% of lines and 97.7% of branches, mutants 26 of 30 and 18 of 20, and
formal equivalence of every gated unit against its earlier form
(`tests/formal`; the lane's proof is an induction only, since its bounded
check from reset does not finish); the review findings R11 to R14 (doc/design_review.rst); the
reset trees (0.302 ns worst reset slew on the placed database,
runs/reset_tree.rst); CI through placement.

Open for release 1.2:

- The clock tree through the gates. The gates stand 14.9 um on average (50.3 um
  at most) from their registers. At the tree stage of commit 6184ad1 the slow
  `clk` skew over all sinks is 0.944 ns against 0.6, with the latest sink at
  3.382 ns. One gate's tap chain missed its target, and gated groups move by
  up to 0.4 ns after the tree script (runs/clock_schedule.rst). The bank and
  table inputs took 1,331 delay cells against the 900 target (release 1.0:
  1,584), with memory offsets of 0.230 to 0.324 ns slow and 0.096 to 0.152 ns
  fast. Standard cells stand at 565,821 um2 after placement (release 1.0:
  588,141) and 632,063 um2 after the tree before hold repair (release 1.0:
  631,172). Nothing has been routed, so the goals on power, area and setup
  slack are unmeasured.
- Gate-level simulation passes on the synthesized and placed netlists (24 of
  24) and `equiv`, `rtl`, `structure` and `size` pass on the placed database
  (runs/clock_gates.rst); the final netlist's simulation and every layout check
  wait for the whole `make signoff` of release 1.2.
- Six mutant survivors stand in signoff/pending with the test each needs; the
  bench is locked in this release.

Weaknesses:

- The bench runs `test=bist` as the first part of `test=bist,then=run_in_bist`,
  since the sign-off command takes twelve runs at most (signoff/pending).
- The hold repair at the memory inputs rests on an estimate error measured on
  release 1.1's tree, whose worst pin (-0.055 ns) lies beyond the 0.05 ns margin.
- The reset slew check reads 1.070 ns on release 1.0's final database with its
  extracted parasitics, where the release 1.0 reports gave 0.74 ns; the
  difference was not traced (runs/reset_tree.rst).
- `flow/hold.tcl` keeps the memory inputs out of the first hold repair with a
  `set_false_path -hold` that it removes before their own repair; the mode
  constraints carry no such exception.
- A soft reset during a calibration update can leave one element without its
  update (stated in doc/interface.rst).
- The route stage's antenna rounds leave a net or two to the first ECO round
  (runs/antenna_rounds.rst); an ECO round with resizes once left a Metal5
  short, which the stage stops on but does not avoid (runs/eco_setup.rst).

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: units, clocks, modes, memories, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, tables and every outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | pad order, board timing, constraints and views |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

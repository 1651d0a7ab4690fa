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

Releases 1.0 and 1.1 are signed off. Main is signed off: the whole run of
commit eab7bbf from a clean clone with an empty build folder gave `SIGNOFF
PASS pteropod_fes: 29 passed`, and every project step after it passed, the
kit rules check on its sealed GDS among them (no TM2.bR marker). It draws the
core ring 5 um apart, and its ECO rounds repair the slew of every signal net
at the slow, typical and fast corners (runs/signal_slew.rst). It misses one
release 1.2 target, at most 900 delay cells at the bank and table inputs
(1,403, listed in signoff/pending, so `make check-delay-cells` reports it as
OPEN). Release 1.2 (commit 9602bed) is not signed off: its `SIGNOFF PASS`
came from a build folder restarted in placement, not from a whole run of a
clean checkout, and its core ring breaks the kit's TM2.bR twice (Known
issues).

Release 1.2 is a new mask set with clock gates, a planned bank clock offset,
a registered read conflict and a reset tree on release 1.1's function. It
also mends two defects present since release 1.0: a header that follows a
firing's last sample at once corrupted both firings and their aperture's
close, and an `rst_n` falling at a table write could write a corrupt entry
(runs/firing_mends.rst). Its layout run is in runs/layout_mends.rst.

![routed chip](doc/images/routed.png)

The routed chip of main (`make image-routed FLOW_VARIANT=chip_eco` on the
sealed GDS of the whole run of commit eab7bbf): eight
512x64 banks in two columns in the north, the three 64x64 tables in the
south-west, the logic between them, and the pad ring with the core clock pad
at the east end of the south side.

## Releases

| Release | Commit | What changed | Rebuild from a clean clone | Sign-off |
|---|---|---|---|---|
| 1.0 | ae082bb | first tape-out | `git checkout ae082bb && make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` | `SIGNOFF PASS pteropod_fes: 29 passed; not applicable: lock, frozen, rebuilt, levels, record` |
| 1.1 | f113eb7 | a `CTRL` write that sets `run` during memory BIST is refused; metal-only ECO from a spare cell | `git checkout f113eb7 && make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` (release 1.0, then release 1.1 from its database; 1.1's lines in `build/release_signoff.log`) | `SIGNOFF PASS pteropod_fes_1_1: 30 passed; not applicable: lock, rebuilt, levels, record` |
| 1.2 | 9602bed (ECO scripts); flow inputs to the route stage of 1dd015b | clock gates, bank clock offset, registered read conflict, reset tree; release 1.1's function; headers right after a firing's last sample; table writes under `rst_n`; tie cells joined and reset tree slew buffered by the ECO | `git checkout 9602bed && make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` | not signed off: `SIGNOFF PASS pteropod_fes: 30 passed; not applicable: frozen, rebuilt, levels, record` from a build folder restarted in placement, not from a whole run of a clean checkout; delay cells 1,306 against at most 900, missed; its core ring breaks TM2.bR (Known issues) |
| main | eab7bbf | release 1.2's design; core ring 5 um apart (TM2.bR); 60 rip-up iterations in global route; the kit rules check; the ECO rounds repair the slew of every signal net at three corners | `git checkout eab7bbf && make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` | `SIGNOFF PASS pteropod_fes: 29 passed; not applicable: lock, frozen, rebuilt, levels, record`; delay cells 1,403 against at most 900, missed (listed) |

The lines of releases 1.0 and 1.1 are from a whole run of commit f113eb7 in a
clean clone with an empty build folder (lock is not applicable in a clone
without the locked limits beside it). Release 1.2's line is from `make
signoff` at commit 9602bed in the main build folder, whose stages up to the
route stage had been built from the flow inputs of commit 1dd015b, restarted
twice in placement (runs/layout_mends.rst). Main's line is from a whole run
of commit eab7bbf in a clean clone with an empty build folder, in 3 h 37 min
(runs/signal_slew.rst); runs/signoff.csv holds its figures for
`pteropod_fes`. The whole run of 8487d8d, before the slew repair, ended in
`SIGNOFF FAIL` on `electrical` (runs/kit_rules.rst). The commits after
eab7bbf change documents, runs/signoff.csv and the text of the delay-cells
row of signoff/pending only. The targets and status of releases 1.0 and 1.1
are in runs/release_1_0.rst, the release 1.1 ECO in runs/release_1_1.rst, and
every run in runs/index.rst.

## Targets of release 1.2

Every target of the specification stays as in release 1.0 (runs/release_1_0.rst).
Release 1.2 adds these.

| Figure | Release 1.0 | Release 1.2 target | Release 1.2 (layout run of 9602bed) | Main (whole run of eab7bbf) |
|---|---|---|---|---|
| power at the peak workload (`power_mw`, typical) | 104.7 mW | 95.0 mW at most | 79.6 mW, met | 79.5 mW, met |
| standard-cell area (`cell_area_um2`) | 673,830 um2 | 660,000 um2 at most | 658,874 um2, met | 659,168 um2, met |
| worst setup slack, slow corner, every mode | +0.136 ns | +0.136 ns at least | +0.220 ns, met | +0.438 ns, met |
| delay cells at the bank and table inputs | 1,584 | 900 at most | 1,306, missed (listed in signoff/pending) | 1,403, missed (listed) |
| slew at reset pins, slow corner | 0.74 ns | 0.5 ns at most | 0.426 ns extracted at the reset pins, 0.469 ns at any load of the trees, met | 0.332 ns at the reset pins, 0.371 ns at any load, met |
| memory BIST power | 72.2 mW | reported, below the workload's | 45.8 mW, met | 45.8 mW, met |

The measured column is the release 1.2 layout run (runs/layout_mends.rst):
its sign-off (`goals` 6 of 6), `make check-delay-cells` (OPEN, a listed
miss), the BIST power run, and `make check-reset-slew` on its final database
with the slow SPEF of its views, run by hand after it (PASS). Hold slack
+0.040 ns, 36,005 placed cells, 57.5% utilization. The project's steps
after the sign-off passed: BIST power, four-state and scan shift simulation,
scan chains (8 chains, every register on one), spare cells, decap,
utilization and the clock tree at both corners. The last column is the whole
run of commit eab7bbf (runs/signal_slew.rst), measured the same way, its
reset slew by `make check-reset-slew` by hand on the final database with the
views' slow SPEF; its hold slack is +0.038 ns at 57.5% utilization, and every
project step after its sign-off passed but `make check-delay-cells` (OPEN, the
listed miss), with `make check-kit-rules` on its sealed GDS among them (PASS,
no marker).

## Test

```
make ci
```

runs the reference model's self-test, `signoff run signoff/pteropod_fes.toml
--only lock,design,bench,coverage,mutants`, the four-state simulation, the
table pins simulation (the bench's chip-reset runs with a check that the
64x64 table macros' inputs change only at rising `clk` edges), the flow
through placement, `signoff run --early` and the crossings check on the
placed database, and the floorplan, scan and spare-cell checks, and ends with
a line counting the steps that passed and failed. CI calls it from `.ci/run`.
It also runs the formal equivalence proofs of `tests/formal`, the clock gate
groups of the synthesized netlist, the reset slew check, the ECO query's
slew reading on the placed database with a good and two bad inputs, and the
kit rules check (below, Known issues) on a generated bad and good layout and
on the placed database written as GDS. From a clean clone of commit fdc5e21
with an empty `HOME` it gave `23 passed, 0 failed` in 20 minutes with
`NUM_CORES=8`; commit eab7bbf gave the same in 20 minutes with
`NUM_CORES=4`, beside a whole layout run on 8 threads.

## Build

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow's databases under `build/flow`, then the sealed and filled GDS |
| `make route-resume` | the route stage taken up again from its first detailed route (runs/antenna_rounds.rst) |
| `make eco` | the ECO rounds on the final database, found by query (flow/eco.mk): hold, setup, antennas, capacitance, clock and reset tree slew, and the slew of every signal net at the slow, typical and fast corners |
| `make signoff` | the chip rebuilt to its routed database, the ECO rounds, GDS and views, the whole sign-off, the BIST power run and the project's own checks; `SIGNOFF_ARGS` passes options such as `--record` |
| `make views` | the hand-off views of the final database, each with its check |
| `make check-spares`, `check-decap`, `check-utilization`, `check-clock-tree`, `check-delay-cells`, `scan-sim` | the project's own checks on the final database |
| `make check-kit-rules` | the kit's TopMetal2 rules with its recommended TM2.bR, and TM2.bR with transparent edges (`scripts/check_kit_rules.py`), on the sealed GDS or on `KIT_RULES_GDS` |
| `make kit-rules-bad`, `placed-gds` | the kit rules check failing on a generated bad layout and passing on a good one; the placed database as GDS |
| `make eco-slew-test` | the ECO query's slew reading (`flow/eco_slew.tcl`) on the placed database: with the kit's Liberty, with the memories' limits lowered (it must find `A_BIST_ADDR[4]`), and with a margin that hides the timer's violators (it must stop) |
| `make check-clock-tree-cts`, `check-reset-slew`, `gate-distance` | the clock tree, reset slew and gate distances on the tree stage's or placed database |
| `make pinout`, `feed-points`, `integration-figures`, `image-routed` | generated documents and figures from a database or a whole run |
| `make cases`, `taps-sweep`, `table-pins` | test cases from the reference model; a lane at every `TAPS` from 2 to 6; the table pins simulation |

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

Closed on main: release 1.1's function folded into the RTL and specification;
the 77 clock gates (doc/plan.rst, Release 1.2); the review findings R11 to
R14 (doc/design_review.rst); the reset trees; the clock tree through the
gates, with every macro clock pin on the ungated tree
(runs/clock_schedule.rst); CI through placement. The mends of the two
defects of release 1.0 (runs/firing_mends.rst): each firing's depth,
destination, correction word, close decision and status now travel with its
own samples, and the registers that drive or form the table macros' inputs
take the domain reset at a `clk` edge or have none. The bench's new
`firing_gap` test failed on the earlier RTL and passes, the table pins
simulation failed on the earlier RTL at the first mid-cycle reset and passes,
and the clock-gate proofs of the four mended units cover the present RTL
(`tests/formal/reference`). The specification now states the select bound
from the sampling `adc_clk` edge, the sequence table's read of each entry,
and nine rules it had left to the reader. In the layout run of the mends,
the release 1.2 goals of area and setup slack were recovered by the ECO (tie
cells joined, a long read path resized; runs/layout_mends.rst, "The two
goals"), and the reset trees' slew by buffers that the ECO puts on three of
their nets ("Reset tree slew"). The slew of every signal net after routing:
the ECO query reads it at the slow, typical and fast corners and buffers each
net with a pin over 85% of its limit; the whole run of 8487d8d had failed
`electrical` at twelve pins, and that of eab7bbf passed it
(runs/signal_slew.rst). The kit's TM2.bR at the core ring (Known issues).

Open. Main's layout (whole run of eab7bbf) is signed off with the first two
items standing in signoff/pending and the fourth outside sign-off; release
1.2's layout (9602bed) is not signed off for the third.

- Hold delay cells at the bank and table inputs: 1,403 against the target of
  900 on main's layout, 1,306 on the layout of 9602bed, a goal missed after
  three attempts and listed in signoff/pending (`delay-cells`), so `make
  check-delay-cells` reports it as OPEN, a listed miss
  (runs/clock_schedule.rst).
- Six mutant survivors of the RTL stand in signoff/pending with the test each
  needs or the reason none is known; one is new with the mends (`mutant-0`).
- The layout of 9602bed, whose line is from the main build folder restarted
  twice in placement, breaks TM2.bR at the core ring (Known issues); it was
  not rebuilt.
- The kit's recommended Pad.fR, which sign-off does not count, gives 889
  markers at the pad cells beside their bond pads on every layout, main's
  among them (Known issues); not mended.

Weaknesses:

- The clock-gate proofs of `calibration`, `spi_regs`, `output_formatter` and
  `adc_capture` compare the present RTL with a form that already has the
  gates of commit 41f17ee (window sums, update step, read data, calibration
  registers, counters and FIFO entries). Those gates are modelled alike in
  both forms, so no proof compares them with an ungated form.
- In `correction_lane`, the reference form loads the gain and taps copies on
  the first sample entering their stage, which is the same logic as those
  gates' enable, so that proof checks their wiring and register groups, not an
  independent condition; its check from reset covers 4 cycles, the depth of
  its induction, since 5 and 6 cycles did not finish.
- The floorplan's tie repair still gives each tied input a cell of its own;
  the ECO joins them after routing (1,530 cells taken out on the layout of
  9602bed, 1,531 on main's).
- The ECO query's slew reading takes its limits from its own reading of the
  Liberty text, checked against the timer's list of pins over their limit but
  not pin by pin; reads the typical corner in the functional mode only; and
  reads the last ECO round's own routes only by estimate, so a net that this
  round's route makes slow is left to sign-off (runs/signal_slew.rst).
- On the layout of 9602bed, 21 of the accumulator's 64 read registers lie
  north of the macro, whose pins face south; `A_DOUT[23]` reaches its register through ten buffers,
  and ECO round 1's second route of the memory pins' nets took that path from
  +0.10 ns or more to below +0.02 ns before round 2 resized it to +0.220 ns.
- The reset trees' repeaters are placed by the placement stage up to about
  680 um apart; the ECO buffers the nets whose loads see over 0.45 ns after
  routing, and the placement stage was left unchanged.
- The table pins check runs in the project's own simulation only, since the
  sign-off bench may not bind into the design, and the kit's macro model
  samples its pins at the clock edge, so no simulation shows a corrupt word
  itself. An `rst_n` that falls within a register's setup window can leave a
  table enable unsettled for up to one `clk` cycle before the macro samples
  it. The BIST pins still clear at once if `rst_n` falls during BIST, when
  the tables hold test patterns.
- The sequencer's queue holds two firings in flight, which the 1,024-cycle
  firing allows; a dropped closing header with two firings ahead of it would
  close at once.
- The bench runs three tests as the second part of another run, since the
  sign-off command takes twelve runs at most (signoff/pending; tried again
  with version 1.6d in this release: "bench/runs: 15 runs (at most 12)").
- The hold repair at the memory inputs rests on an estimate error measured on
  release 1.1's tree.
- The reset slew check read 1.070 ns on release 1.0's final database with
  its extracted parasitics, where the release 1.0 reports gave 0.74 ns; the
  difference was not traced (runs/reset_tree.rst).
- `flow/hold.tcl` keeps the memory inputs out of the first hold repair with a
  `set_false_path -hold` that it removes before their own repair; the mode
  constraints carry no such exception.
- The global-route stage routes every net again after its hold rounds, since
  an incremental session left an overflow; the antenna repairs release the
  reset trees' dont_touch nets for their diodes.
- A soft reset during a calibration update can leave one element without its
  update (stated in doc/interface.rst).
- The route stage's antenna rounds can leave markers: on 30e1049 two Metal5
  shorts with the supply at the accumulator macro's east edge
  (runs/whole_30e1049.rst). The stage now takes the marked signal nets'
  wires out and routes them again, twice at most, before it stops on any
  marker; the cause of the shorts was not looked into.

The edit lists in `eco/` are those of the ECO rounds on the `base` variant
(runs/eco_base.rst, `make eco` at commit 52df504). Release 1.1's ECO scripts
run at commit f113eb7. Neither is part of the build or CI on main.

## Known issues

Rules of the kit that the sign-off command does not report, by their names in
the checks that find them.

| Item | Status |
|---|---|
| `pteropod_fes:drc:rule/TM2.bR` | mended on main, in its signed-off layout: the core ring's 10 um VDD and VSS lines ran 3 um apart along the north and south core edges, 2 markers at (1294.56, 346.38) and (1294.56, 2250.48), in every layout up to commit ae13740, release 1.2's of 9602bed among them (`make check-kit-rules` gave the same two on the floorplan database of ae13740 written as GDS). From commit 9473a5a they stand 5 um apart (flow/pdn.tcl); the sealed GDS of the whole run of eab7bbf, which signed off, has no marker (`KIT RULES PASS`). Release 1.2's layout keeps the two markers. |
| `pteropod_fes:drc:rule/Pad.fR_M2`, `Pad.fR_M3`, `Pad.fR_M4`, `Pad.fR_M5`, `Pad.fR_TM1`, `Pad.fR_TM2` | open, not mended: the kit's recommended exit length of 7 um for metal leaving a bond pad gives 889 markers (Metal2 485, Metal3 to TopMetal1 76 each, TopMetal2 100) just inside each pad cell's outer edge, beside its bond pad, on the placed database of commit 9473a5a written as GDS (`scripts/check_kit_rules.py` with `--table pad`). The bond pads are placed as the flow's platform places them. Found by the project's own run of the kit's other recommended rules and not looked into further (runs/kit_rules.rst); `make check-kit-rules` does not run this table. Sign-off's `drc` on the whole run of eab7bbf noted 889 such markers inside the kit's pad cells, where a bond pad meets its I/O cell, as not counted. |

The kit's deck checks TM2.bR with shielded edges and gives no marker where
both lines are wide, as on the core ring; `make check-kit-rules` runs the
rule again with transparent edges (runs/kit_rules.rst).

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: units, clocks, modes, memories, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, tables and every outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | pad order, board timing, constraints and views |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

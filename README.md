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
tree on release 1.1's function, is built on main and is not signed off. It
also mends two defects present since release 1.0: a header that follows a
firing's last sample at once corrupted both firings and their aperture's
close, and an `rst_n` falling at a table write could write a corrupt entry
(runs/firing_mends.rst). The layout run of these mends passed every
sign-off check of the specification and missed two release 1.2 goals, area
and setup slack (below).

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
| 1.2 | not yet (candidate a968824: 29 passed, goals failed on area and setup slack; last finished run 864159f, before the mends) | clock gates, bank clock offset, registered read conflict, reset tree; release 1.1's function; headers right after a firing's last sample; table writes under `rst_n` | `make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` on main | 864159f: `SIGNOFF FAIL pteropod_fes (not signed off): 26 passed; failed: parasitics, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record` |

Both signed-off lines are from a whole run of commit f113eb7 in a clean clone
with an empty build folder (lock is not applicable in a clone without the
locked limits beside it). The targets and status of releases 1.0 and 1.1 are
in runs/release_1_0.rst, the release 1.1 ECO in runs/release_1_1.rst, and
every run in runs/index.rst.

## Targets of release 1.2

Every target of the specification stays as in release 1.0 (runs/release_1_0.rst).
Release 1.2 adds these.

| Figure | Release 1.0 | Release 1.2 target | Release 1.2 candidate (864159f) |
|---|---|---|---|
| power at the peak workload (`power_mw`, typical) | 104.7 mW | 95.0 mW at most | 78.9 mW, met |
| standard-cell area (`cell_area_um2`) | 673,830 um2 | 660,000 um2 at most | 653,090 um2, met |
| worst setup slack, slow corner, every mode | +0.136 ns | +0.136 ns at least | +0.214 ns, met |
| delay cells at the bank and table inputs | 1,584 | 900 at most | 1,422, missed (listed in signoff/pending) |
| slew at reset pins, slow corner | 0.74 ns | 0.5 ns at most | 0.302 ns extracted, met |
| memory BIST power | 72.2 mW | reported, below the workload's | 45.5 mW (release 1.0: 72.2), met |

The measured column is the whole run of commit 864159f, taken up again at
4fbd47f after its first ECO round stopped (runs/whole_864159f.rst, which also
compares power by group with release 1.0). Its sign-off passed `goals` (6 of
6), DRC, LVS, `slack`, `power`, `ir`, `gatesim` and 19 more checks.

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
groups of the synthesized netlist and the reset slew check. From a clean clone
of commit eff0d58 with an empty `HOME` it gave `20 passed, 0 failed` in 19
minutes with `NUM_CORES=4`, beside a layout run on 8 threads.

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

Release 1.2 is not signed off yet. Its last finished whole run (commit
864159f, before the firing and table-reset mends, taken up again at 4fbd47f)
met the three goals and gave `SIGNOFF FAIL` on three checks, each on one net
or leaf (runs/whole_864159f.rst). The ECO query now finds and mends each kind
(runs/eco_query.rst, "Capacitance, clock slew and wires in pieces"); on a test
round from that run's final database `electrical` and `clocks` passed:

- `clocks`: four registers of `u_calibration.u_accumulator` saw 0.165 ns of
  clock-pin slew at the typical corner (limit 0.15) behind a `sg13g2_buf_8`
  leaf routed round the table strip. Leaves wider than 300 um now keep
  `sg13g2_buf_16` (commit 18dbb0e), and the ECO takes a clock buffer whose
  sinks see over 0.18 ns at the slow corner to its next larger master.
- `electrical`: the accumulator's `A_DOUT[6]` drove 111.9 fF routed, against
  the macro pin's 64 fF. The ECO puts a buffer at any pin over 90% of its
  Liberty limit, with the macros' limit read from the Liberty text (the
  timer reads it as 6.4e-14 pF).
- `parasitics`: the tie net `spare_56_low_1` extracted in two pieces, though
  LVS passed: four path ends met at one point of its wire, and the
  extraction's ordering of the wire left one branch out; a second route gave
  the same wires. The ECO writes two of those ends as one path through the
  point, for every net, after each of its routes.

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
and `signoff run --only lock,design,bench,coverage,mutants` passed all five
on the mended RTL. The specification now states the select bound from the
sampling `adc_clk` edge, the sequence table's read of each entry, and nine
rules it had left to the reader.

Open for release 1.2:

- The new layout run of the mends (runs/layout_mends.rst): `make signoff
  NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` in the main build folder, flow
  inputs of commit 1dd015b to the route stage and ECO scripts of a968824,
  restarted twice at its placement stage for the reset trees, so not one
  uninterrupted run from an empty folder. Its first sign-off failed `clocks`
  on three clock pins behind one `sg13g2_buf_16` leaf; the ECO now splits
  such a leaf. The second sign-off gave `SIGNOFF FAIL pteropod_fes (not
  signed off): 29 passed; failed: goals`: every check of the specification
  passed (DRC, LVS, slack, clocks, electrical, power 79.602 mW, IR, gatesim,
  mutants among them), and two release 1.2 goals were missed, standard-cell
  area 669,810 um2 (goal 660,000 at most; 653,090 on 864159f, before the
  mends) and worst setup slack +0.101 ns (goal +0.136 at least; +0.214 on
  864159f). Neither miss was looked into in this stop.
- Hold delay cells at the bank and table inputs: 1,422 against the target of
  900 on the run of 864159f, a goal missed after three attempts and listed in
  signoff/pending (`delay-cells`), so `make check-delay-cells` reports it as
  OPEN, a listed miss (runs/clock_schedule.rst).
- Six mutant survivors stand in signoff/pending with the test each needs or
  the reason none is known; one is new with the mends (`mutant-0`).

Weaknesses:

- The clock-gate proofs of `calibration`, `spi_regs`, `output_formatter` and
  `adc_capture` compare the present RTL with a form that already has the
  gates of commit 41f17ee (window sums, update step, read data, calibration
  registers, counters and FIFO entries). Those gates are modelled alike in
  both forms, so no proof compares them with an ungated form.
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

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the design plan: units, clocks, modes, memories, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, tables and every outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | pad order, board timing, constraints and views |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

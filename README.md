# pteropod-fes

pteropod-fes is the catheter front-end sequencer of a solid-state IVUS console.
It receives two 12-bit ADC lanes at 100 MHz, checks every firing's header
against a 64-entry sequence table, corrects each sample for gain, whole and
fractional delay, stores four firings as one aperture in eight SRAM banks, and
sends the aperture out depth-major as 16-bit samples on a forwarded 60 MHz
clock. It drives the seven catheter select lines, calibrates its corrections
in the background and is controlled over an SPI slave. The chip is one flat
level, `pteropod_fes`, in IHP SG13G2 at 120 MHz, with 76 pads and 11 SRAM
macros. Release 1.0 is signed off: the whole `make signoff` of commit ae082bb
gave `SIGNOFF PASS`, and release 1.0 is that commit. Release 1.1 is release
1.0 with one functional change made in metal only from a spare cell: a
`CTRL` write that sets `run` during memory BIST is refused. Release 1.1 is
signed off: the whole `make signoff` of commit f113eb7 from an empty build
folder gave `SIGNOFF PASS` for both configurations, and release 1.1 is that
commit (see Release 1.1 below).

![routed chip](doc/images/routed.png)

The routed chip with its seal ring and fill (`make image-routed
FLOW_VARIANT=chip_eco` in the clone of commit ae082bb that made the whole
run below: its last ECO round, on the 2,594 um die of the 52% outline):
eight 512x64 banks in two columns in the north, the three 64x64 tables on
the south edge, the logic between them, and the pad ring with the core
clock pad at the east end of the south side. The placed chip is
doc/images/placed.png (commit 4ac1a88).

## Targets

The figures are from the whole `make signoff NUM_CORES=8
SIGNOFF_ARGS="--record -j 8"` of commit ae082bb from an empty build folder
(variant `chip`, its last ECO round `chip_eco`; runs/whole_ae082bb.rst),
whose `runs/signoff.csv` is committed, unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Die area | 6,728,836 um2 at most (52% starting utilization) | 2,594 um square, 6,728,836 um2, core 1,869.12 x 1,871.1 um; 51.9% starting utilization, 57.9% final | runs/outline.rst, `make check-utilization`, sign-off `goals` |
| Setup, every mode, slow corner | 0 ns or more | +0.136 ns (func, mbist), +0.139 ns (shift, capture); recovery and removal met in every mode at every corner | sign-off `slack` (84 of 84) |
| Hold, every mode, slow, typical and fast | 0 ns or more | +0.044 ns (fast, shift and capture), +0.068 ns (fast, func and mbist), +0.052 ns (slow, shift and capture) | sign-off `slack` |
| Clock insertion delay | 3.5 ns at most | `clk` 2.901 to 3.164 ns over 4,496 sinks, SRAM clock pins included; `adc_clk` 1.498 to 1.639, `spi_sck` 1.956 to 1.980, `clk_div2` 0.676 to 0.712 ns (extracted, slow corner) | `make check-clock-tree` |
| Clock skew | 0.6 ns at most | `clk` 0.263 ns (0.174 after the tree), `adc_clk` 0.141, `spi_sck` 0.024, `clk_div2` 0.035 ns; sign-off `clocks` passes (38 of 38) | `make check-clock-tree`, runs/whole_ae082bb.rst |
| Slew and capacitance | Liberty's limits; clock pins 150 ps | pass at every corner (37 of 37 items) | sign-off `electrical` |
| Static IR drop at the simulated power | 1.6% at most | 0.93% (11.2 mV) on VDD, 0.68% on VSS, at 104.7 mW | sign-off `ir`, `power` |
| Power of the BIST run beside the workload | below the workload's peak (finding R10) | 72.15 mW against 104.7 mW, IR drop 0.77% | `scripts/power_bist.sh` |
| Frame marker to catheter select | 8 cycles at most | 6 cycles | testbench, all runs |
| Aperture drain | 16,384 cycles at most | 16,384 cycles | testbench, all runs |
| Spare-cell distance | 200 um at most | 186.3 um, 73 clusters | `make check-spares` |
| Decap in free gaps of four sites or more | every gap | every gap (largest free gap 3 sites) | `make check-decap` |
| Global route overflow | none | 0 on every layer | runs/whole_ae082bb.rst |
| DRC with density and antennas, LVS | no marker, no waiver | DRC pass (sign-off counts none of the 889 markers inside the kit's pad cells, where a bond pad meets its I/O cell); LVS pass (25 of 25) | sign-off `drc`, `lvs` |
| Antennas | none | none (30 nets after the first route, 1 after the route stage's three repair rounds, closed by the first ECO round's diode; 3 after its reroute, 0 after one round; 205 diodes) | sign-off `antenna`, runs/whole_ae082bb.rst |
| Clock-domain crossings | each listed, with its scheme | 11 of 11 pass | sign-off `crossings` |
| Memory BIST on all 11 macros | passes on the final netlist | passes, every run from four starts (24 of 24) | sign-off `gatesim` |
| Size | about 31,000 cells, `TAPS` 2 to 6 | `TAPS` 2: 29,243 cells without buffers and ties; 1,945 delay cells after the tree (1,584 at the bank inputs), 42 more at global route, 1 in the ECO | sign-off `size`, runs/whole_ae082bb.rst |
| Coverage | 90% of lines and branches | 99.0% and 97.6% (12 runs) | sign-off `coverage`, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30 (90%), 19 of 20 (95%) | sign-off `mutants`, in CI (runs/mutants.rst) |

The chip has one level, so its flat timing is the sign-off timing. Earlier
runs (`base`, `base_eco` on the 2,613 um die, the pilot of 3045394, and the
whole runs of 1ff3277 and 89204a7) are in runs/index.rst.

## Release 1.1

Release 1.1 holds `CTRL.run` clear while memory BIST runs: a `CTRL` write
that sets `run` during BIST reads back 0 and no run starts when BIST ends
(doc/interface.rst, Memory BIST and Changes in release 1.1). It is a
metal-only ECO on release 1.0's final database, wired from one spare MUX2
(`make release-signoff`, variant `chip_1_1`; runs/release_1_1.rst). Release
1.0's RTL, constraints and flow stay as they are; the RTL and bench changes
are the patches in eco/, applied to a copy in `build/release_1_1`.

Release 1.1 is commit f113eb7. Its whole `make signoff NUM_CORES=8
SIGNOFF_ARGS="--record -j 8"`, run from a clean clone with an empty build
folder (09:15 to 15:00 here), rebuilt release 1.0's `chip_eco` and gave
`SIGNOFF PASS pteropod_fes: 29 passed; not applicable: lock, frozen,
rebuilt, levels, record` with release 1.0's figures, then the ECO and
`SIGNOFF PASS pteropod_fes_1_1: 30 passed; not applicable: lock, rebuilt,
levels, record` (lock is not applicable in a clone with no lock to compare;
it passed in the earlier run at eef31fb); every project script passed on
both databases, and the 40 figures it wrote to runs/signoff.csv equal the
committed ones byte for byte. The figures below are from the ECO's first
build at eef31fb (runs/release_1_1.rst) and were read again from that whole
run: the same csv, BIST power 72.151 mW, spares 195.0 um (72 clusters),
clock tree and the same ten differing layer pairs.

| Target | Specification | Release 1.1 | Run |
|---|---|---|---|
| The change | a `CTRL` write during BIST leaves `run` clear; no run starts when BIST ends | bench run `test=bist,then=run_in_bist` passes on the patched RTL and on the final netlist; fails on release 1.0's RTL (9 errors) | sign-off `bench`, `gatesim` (24 of 24) |
| Metal-only change | no cell added, removed, moved or resized; base layers, clock tree, pins, outline kept | 0, 0, 0, 0; 5 nets rerouted (bound 5); Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged | sign-off `frozen` (12 of 12), `goals` |
| Equivalence | the final netlist against the patched RTL | `equiv` against its synthesis, `rtl` against its Verilog | sign-off `equiv`, `rtl` |
| Setup, every mode, slow corner | 0 ns or more | +0.135 ns (func, mbist; release 1.0 +0.136, the same bank-select path), +0.139 ns (shift, capture) | sign-off `slack` (84 of 84) |
| Hold, every mode and corner | 0 ns or more | +0.044 ns (fast, shift and capture), +0.068 ns (fast, func and mbist), +0.052 ns (slow, shift and capture), as release 1.0 | sign-off `slack` |
| The new path | met | setup slack 1.266 ns into `run_request`; the old D net's slew 2.447 ns against Liberty's 2.507 ns | runs/release_1_1.rst |
| Spare-cell distance after the ECO | 200 um at most from a complete, unused cluster | 195.0 um, 72 clusters | `scripts/check_spares.tcl` |
| Clock tree | as release 1.0 | `clk` 2.901 to 3.164 ns, skew 0.263 ns | `scripts/check_clock_tree.tcl` |
| BIST power | below the workload's peak | 72.151 mW, IR drop 0.77% | `scripts/power_bist.sh` |
| DRC, LVS, antennas, IR drop | as release 1.0 | DRC pass; LVS pass (25 of 25); antennas pass; IR drop pass | sign-off `drc`, `lvs`, `antenna`, `ir` |
| Masks that change | metal and via only | Metal1 to Metal4 and Via1 to Via3 (seven masks; Metal1 only by 0.032 um2 of via enclosure on pins); base layers, Via4, Metal5 and the top metals as release 1.0's | `scripts/gds_layer_diff.py` |

## Status

Release 1.0 is signed off: `SIGNOFF PASS pteropod_fes: 29 passed; not
applicable: lock, frozen, rebuilt, levels, record` on the whole run of
commit ae082bb, with every project step after it passing. signoff/pending is
empty. Release 1.0 is commit ae082bb. The commits after it leave release
1.0's RTL, constraints and flow stages as they are (`make signoff` still
rebuilds its `chip_eco`), and add release 1.1: its patches, its ECO stage,
its sign-off configuration, optional arguments of `scripts/power_bist.sh`
and `scripts/four_state_sim.sh` whose defaults are release 1.0's, records
and documents.

Closed:

- specification (doc/interface.rst) with every outcome where requests meet,
  read against the RTL and the testbench (46 cases, 18 newly stated, among
  them a `COMMAND` write with both `soft_reset` and `bist_start`), plan
  (doc/plan.rst) and review table (doc/design_review.rst)
- reference model and generated test cases, full RTL, the self-checking
  testbench (12 runs, all passing), coverage and mutants met and checked in CI
- RTL freeze, as of commit 332c3e8 (doc/plan.rst, RTL freeze)
- constraints for the four modes, `signoff --early` and the crossings check
  passing on the placed database, and CI through placement with the
  floorplan, scan and spare-cell checks
- the 52% outline (runs/outline.rst); hold repaired at its causes (one
  corner a session at the tree, a per-pin step at global route, one ECO
  delay cell); the strip branch of the clock tree; antennas repaired in the
  route stage with the route-marker stops; the ECO by query in two chained
  rounds (runs/eco_query.rst, runs/eco_setup.rst)
- the flow estimate's error against sign-off measured on the planned tree
  (hold at the fast corner: median -0.004, 1st percentile -0.046 ns; setup:
  median 0.000, 1st percentile -0.021 ns); `HOLD_SLACK_MARGIN` 0.1 and
  `SETUP_SLACK_MARGIN` 0.2 ns kept (runs/whole_chip.rst,
  `scripts/estimate_error.py`); the last ECO query against sign-off within
  0.001 ns (runs/whole_ae082bb.rst)
- the whole `make signoff` of commit ae082bb from an empty build folder:
  `SIGNOFF PASS`, BIST power, four-state and scan shift simulation, scan,
  spare-cell, decap, utilization and clock-tree checks, all passing
- hand-off views built and checked from the signed-off database in that run
  (`make views`: sealed GDS, LVS and simulation netlists, SDC of each mode,
  SPEF and Liberty for each corner, LEF abstract); the pinout
  (doc/pinout.rst) and the integration figures (doc/integration_figures.rst)
  generated from it (`make pinout`, `make integration-figures`)

- `signoff run signoff/pteropod_fes.toml --release -j 6` on the signed-off
  database of that run: `SIGNOFF PASS pteropod_fes: 30 passed; not
  applicable: lock, frozen, rebuilt, levels` (`record` compared with the
  committed csv and passed)
- the clean-clone confirmation of release 1.0: a second `make signoff
  NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"` of commit ae082bb from an empty
  build folder gave `SIGNOFF PASS` (29 checks), a `runs/signoff.csv` equal
  to the committed one byte for byte, and the same project-step lines as
  this README (BIST 72.151 mW, spares 186.3 um, clock-tree figures)
- the same confirmation on the machine that replaced the one of these runs:
  a clean clone of commit 2c62ea6 (the flow files of ae082bb) from an empty
  build folder gave `SIGNOFF PASS` (29 checks), the committed
  `runs/signoff.csv` byte for byte and the same project-step lines
  (runs/whole_ae082bb.rst)

Release 1.1 (runs/release_1_1.rst):

- closed: the specification of the change (doc/interface.rst, Memory BIST,
  the table of requests that meet, Changes in release 1.1); the RTL and
  bench patches in eco/ and the patched copy's build
  (`flow/release_sources.sh`); the bench run `test=bist,then=run_in_bist`,
  written from the new text, which fails on release 1.0's RTL with 9 errors
  and passes with the other 11 runs on the patched RTL; CI on the patched
  copy's lock, design and bench and its four-state simulation (12 steps);
  the ECO stage by query from spare cluster 35, routed with every other
  net held and checked against release 1.0 net by net; its sign-off
  configuration `signoff/pteropod_fes_1_1.toml` (locked limits included,
  `[frozen]` on release 1.0's database, goals on the frozen figures) with
  its own sign-off run: `SIGNOFF PASS pteropod_fes_1_1: 31 passed; not applicable: rebuilt, levels, record`; the project's scripts on its database (BIST power
  72.151 mW, four-state and scan shift simulation, scan, spares 195.0 um,
  decap, utilization and clock-tree checks), all passing; its hand-off views
  (`build/flow/views/chip_1_1`)
- closed: the whole `make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`
  of commit f113eb7 from an empty build folder: `SIGNOFF PASS pteropod_fes`
  (29 checks, release 1.0's figures, runs/signoff.csv unchanged byte for
  byte) and `SIGNOFF PASS pteropod_fes_1_1` (30 checks; frozen 12 of 12,
  goals 8 of 8, gatesim 24 of 24 with the new run on the final netlist), and
  every project script passing on both databases; release 1.1 is commit
  f113eb7
- open for release 1.1: none of its targets

Open for release 1.0: none of the specification's targets. The weaknesses
below stay listed.

Weaknesses of release 1.0, which release 1.1 keeps but for the first: a
soft reset during a calibration update can leave one element without its
update (stated in doc/interface.rst); the ECO list doubles the stated need of a pin that its
first pass left alone (a comment figure only, the choice is bound by setup);
an ECO round with resizes left a Metal5 short after its second antenna round
(runs/eco_setup.rst), which the stage now stops on but does not avoid; the
route stage's antenna rounds went 30, 3, 4 nets and left 1 net to the ECO,
which is how the stage is meant to end but not the clean route that its
design aims at. The same first route, taken up by `make route-resume`, went
30, 1, 1 and ended with none (runs/antenna_rounds.rst): what the rounds leave
is made by the reroutes, not by a lack of room, and the route stage was not
changed for it. A stricter copy of the kit's antenna deck, run as a probe on
the last ECO round of the whole run of 2c62ea6, marks one gate
of `_35810_` (by its ratios the pin `A2` on `net10097`) at a cumulative
ratio of 200.54 against 200, where the flow's check reads 199.96 for that
pin and sign-off passes; it is left as it
is (runs/antenna_rounds.rst).
The whole run of 89204a7 also gave `SIGNOFF PASS`, but its records were lost
with its machine (runs/whole_89204a7.rst).

Weaknesses of release 1.1: the only spare clusters whose use keeps the
200 um target lie north of the memories, so the change runs three nets of
0.6 to 1.1 mm through the spine between banks 6 and 7, and the old D net's
`o21ai_1` drives 1.1 mm with a 2.447 ns slew at the slow corner against
Liberty's 2.507 ns (met, with 2.4% left); the farthest core point from a
free cluster went from 186.3 to 195.0 um; the guides of `eco_guides` handle
one row of memories between a net's pins, not more; the splice check
compares wire paths and not the patches, which LVS and DRC cover on the GDS;
the mask comparison takes 37 minutes on one thread. The ECO was brought up
on the database of the clean-clone run of 2c62ea6, not on one built in the
same run.

What the release 1.0 reports show, for later work (read from the func-mode
slow-corner sign-off reports of the confirmation run of 2c62ea6, whose
figures equal those of ae082bb, runs/whole_ae082bb.rst; release 1.1 changes
none of it):

- The worst setup path at the slow corner is the aperture memory's bank
  select, `u_aperture_memory.write_a_bank[6]` to
  `g_bank[2].u_bank.read_enable`, +0.136 ns in func and mbist: one register
  fans out across the bank row and sets the chip's margin. It is the first
  path of any faster speed grade.
- The core reset reaches the SPI registers through a chain of ten
  `sg13g2_buf_1` with slews up to 0.74 ns (recovery slack +2.48 ns): met, but
  left to the placer's buffering rather than planned as a tree.
- 1,584 of the 1,945 hold delay cells sit at the bank inputs, for the SRAM
  input hold of about 1.0 ns at the slow corner, while each bank is clocked
  with its read-data registers. Clocking the banks earlier by design, within
  the skew budget, is the obvious recovery of that area and power; it has not
  been tried.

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
--only lock,design,bench,coverage,mutants`, the four-state simulation,
release 1.1's patched sources (`flow/release_sources.sh`) with `signoff run
signoff/pteropod_fes_1_1.toml --only lock,design,bench` and their four-state
simulation, the flow through placement on 8 threads, `signoff run --early` and the
crossings check on the placed database, and the floorplan, scan and
spare-cell checks, and ends with a line
counting the steps that passed and failed. CI calls it from `.ci/run`. From a clean clone
of commit eef31fb with an empty `HOME` (`NUM_CORES=4`) it gave `12 passed, 0
failed` in 21 minutes, beside release 1.1's sign-off run; the later commits
change the BIST power run's workload argument, records and documents. Before
release 1.1's steps (9 steps), clones of ae082bb, 2c62ea6 and 4f984c6 gave
`9 passed, 0 failed` in 10, 20 and 17 minutes.

## Build

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow's databases under `build/flow` |
| `make cts`, `make route`, `make final`, `make gds` | clock tree, routing, final database, sealed and filled GDS |
| `make route-resume` | the route stage taken up again from the database that its first detailed route saved (`flow/route_resume.tcl`), for a run that stopped in its antenna rounds; its routed database is not the one that the stage gives in one session (runs/antenna_rounds.rst) |
| `make views` | from the final database: the LVS and simulation netlists, the SDC of each mode, SPEF and Liberty for each corner, the LEF abstract and the pinout, each with its check |
| `make pinout`, `make feed-points` | doc/pinout.rst from a database, checked against the RTL's ports; the IR-drop sources of the sign-off configuration |
| `make signoff` | the chip rebuilt to its routed database, the ECO rounds, the last round's GDS and views, the whole sign-off, the BIST power run (`scripts/power_bist.sh`) and the project's own checks (release 1.0), and `make release-signoff` beside them (release 1.1, its output in `build/release_signoff.log`); `SIGNOFF_ARGS` passes options such as `--record` |
| `make integration-figures INTEGRATION_SOURCE="chip_eco, commit abc1234"` | doc/integration_figures.rst, the run figures of doc/integration.rst, from the output of one whole `make signoff` (`INTEGRATION_SIGNOFF`, `INTEGRATION_VARIANT`, default `FLOW_VARIANT_eco`) |
| `make check-spares`, `check-decap`, `check-utilization`, `check-clock-tree`, `scan-sim` | the project's own checks on the final database |
| `make image-routed` | the layout picture from the sealed GDS |
| `make eco` | the ECO rounds on the final database: each finds its edits from its source's own timing and antenna check (`flow/eco_find.sh`), into `FLOW_VARIANT_eco1` and then `FLOW_VARIANT_eco` (flow/eco.mk) |
| `make release-signoff` | release 1.1 from release 1.0's final database (`chip_eco`): the patched sources and their synthesis, the ECO (`flow/release_eco.tcl`, `release_eco_route.tcl`, `release_eco_splice.py`, `release_eco_finish.tcl`), its GDS and views, `signoff run signoff/pteropod_fes_1_1.toml`, the BIST power run, four-state and scan shift simulation, the scan, spare-cell, decap, utilization and clock-tree checks, and the layers whose GDS differs from release 1.0's (`build/release_masks.txt`); `make signoff` runs it beside release 1.0's sign-off |
| `make release-sources`, `release-synth`, `release-eco`, `release-gds`, `release-views`, `release-checks`, `release-bench` | its steps one by one; `make views FLOW_VARIANT=chip_eco` builds release 1.1's views as well (`build/flow/views/chip_1_1`) |
| `make cases` | tests/cases regenerated from the reference model |
| `make taps-sweep` | lint and synthesis of a lane at every `TAPS` from 2 to 6 |

The default variant is `chip`. An ECO round is built and checked as any
other: `make FLOW_VARIANT=chip_eco gds views checks scan-sim` gives its sealed
GDS, hand-off views (under `build/flow/views/chip_eco`) and the project's
checks. Every stage is cleaned and rebuilt when its scripts or settings change
in content, and an ECO round when its source database does.

`build/` holds every result and is not committed.

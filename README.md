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
FLOW_VARIANT=base_eco`, the ECO variant `base_eco` of commit 52df504): eight
512x64 banks in two columns in the north, the three 64x64 tables on the south
edge, the logic between them, and the pad ring with the core clock pad at the
east end of the south side. The placed chip is doc/images/placed.png (commit
4ac1a88).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner | 0 ns or more | `base_eco`: +0.193 ns, recovery and removal met in every mode at every corner (whole sign-off). `base`: -6.281 ns (recovery behind a chain of 11 delay cells on the `rst_n` trunk), removed by the ECO. Second round `base_eco_eco`: +0.183 ns | `base_eco` (runs/eco_base.rst), `base` (runs/signoff_whole_base.rst) |
| Hold, every mode, slow, typical and fast | 0 ns or more | `base_eco`: -0.025 ns at the fast corner at 8 data inputs of bank 2 (every mode), -0.077 ns at the slow corner at one scan chain head in shift and capture; met elsewhere. Second round `base_eco_eco`: +0.006 ns, met everywhere (sign-off slack check only). `base`: -0.351 ns (slow, scan heads), -0.243 ns (typical, output formatter) | `base_eco`, `base_eco_eco` (runs/eco_base.rst) |
| Clock insertion delay | 3.5 ns at most | `clk` 2.508 to 3.332 ns over 4,496 sinks, SRAM clock pins included; `adc_clk` 1.461 to 1.625, `spi_sck` 1.866 to 1.885 ns (slow corner, extracted) | `base_eco` (runs/eco_base.rst), `make check-clock-tree` |
| Clock skew | 0.6 ns at most | `clk` 0.824 ns, over the limit: the banks' branches arrive 0.4 to 0.6 ns after most of the core's registers; `adc_clk` 0.165, `spi_sck` 0.019 ns. `base`: `clk` 0.821 ns | `base_eco` (runs/eco_base.rst), `make check-clock-tree` |
| Slew and capacitance | Liberty's limits; clock pins 150 ps | `base_eco`: pass at every corner (37 of 37 items), clock slew met at every register clock pin. `base`: 5 clock pins at 360 ps (typical), on tree nets that run from a branch buffer to loads 400 to 1,100 um away; the ECO buffers four such nets half way | `base_eco` (runs/eco_base.rst) |
| Static IR drop at the simulated power | 1.6% at most | `base_eco`: 0.95% (11.4 mV) on VDD and 0.74% on VSS at 106.9 mW; `base`: 0.95%; `be`: 0.98% at 106.6 mW | sign-off `ir` (runs/eco_base.rst, runs/base_signoff.rst) |
| Power of the BIST run beside the workload | below the workload's peak (finding R10) | `base_eco` and `base`: 73.8 mW against 106.9 mW; `be`: 73.8 against 106.6 mW | `scripts/power_bist.sh` in the whole sign-off runs |
| Frame marker to catheter select | 8 cycles at most | 6 cycles | testbench, all runs |
| Aperture drain | 16,384 cycles at most | 16,384 cycles | testbench, all runs |
| Spare-cell distance | 200 um at most | 186.9 um at most, 73 clusters | `base_eco` (runs/eco_base.rst), `make check-spares` |
| Decap in free gaps of four sites or more | every gap | every gap; 98,703 decap cells in `base_eco`, largest free gap 3 sites | `base_eco` (runs/eco_base.rst), `make check-decap` |
| Global route overflow | none | 0 on every layer; spine map in doc/images/congestion_spine.png | global route of `base` |
| DRC with density and antennas, LVS | no marker, no waiver | `base_eco` and `base`: DRC passes (3 of 3 items, 111 and 117 minutes) and LVS passes (25 of 25 items) on the sealed and filled GDS, in the whole sign-off runs | runs/eco_base.rst, runs/signoff_whole_base.rst |
| Antennas | none | `base_eco`: 2 nets on Metal2 into delay cells, ratios 958 and 609 against 200; the diodes on them do not share the gate's Metal2 piece. Second round `base_eco_eco`: none, with a large buffer before each gate. `base`: 2 nets (1212 and 469) | runs/eco_base.rst |
| Memory BIST on all 11 macros | passes on the final netlist | passes in RTL simulation and on the synthesized netlist from four starts; passes on the final netlists of `base` and `base_eco`, every run from four starts (22 items) | testbench `bist`, sign-off `gatesim` |
| Size | about 31,000 cells, `TAPS` 2 to 6 | `TAPS` 2: 29,243 cells without buffers and ties (sign-off size); 39,607 placed in `base`, 2,584 of them delay cells; 2,611 delay cells in `base_eco` | sign-off `size`, runs/base_signoff.rst, runs/eco_base.rst |
| Starting utilization | 52% | 50.9%: synthesized cells and macros over the core, which the bank row sets; 57.1% in the final database of `base_eco` | runs/eco_base.rst, `make check-utilization` |
| Coverage | 90% of lines and branches | 99.0% and 97.3% | sign-off `coverage`, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 19 of 20 | sign-off `mutants`, in CI |

Figures from the testbench, coverage and mutants are from commit 332c3e8 and
were repeated by CI on 21db36c. `be` is the first routed database (placement
of 4ac1a88, back end of 4ba5fd0; runs/first_signoff.rst). `base` is the flow
of commit 848a2c9 with the fitted wire parasitics, routed to its sealed and
filled GDS and views; the whole `make signoff` ran on it at commit 2420853
(runs/signoff_whole_base.rst). `base_eco` is the ECO
of commit 52df504 on `base` (runs/eco_base.rst), which `make signoff` now
builds and signs off; its whole run was at commit d0d8d13, and runs/signoff.csv
(written by the sign-off command's `--record`)
now holds that run's figures. `base_eco_eco` is a second ECO round on
`base_eco` (commit 7ebe24a), checked only for slack, clocks, antennas and the
electrical limits. The chip has one level, so its flat timing is the
sign-off timing.

## Status

Closed:

- specification (doc/interface.rst), plan (doc/plan.rst) and review table
  (doc/design_review.rst) with both review rounds
- reference model and generated test cases, full RTL, the self-checking
  testbench with eleven runs, all passing; coverage met and checked in CI
- RTL freeze, as of commit 332c3e8 (doc/plan.rst, RTL freeze): a later RTL
  change needs a reason from a report, a review or a failing test
- constraints for the four modes, `signoff --early` passing on the placed
  database, the floorplan and scan checks, and CI through placement
- the chip routed to a sealed and filled GDS with hand-off views (`be`,
  `base`, `base_eco`), and the whole `make signoff` run twice: on `base`
  (26 checks pass) and on its ECO `base_eco` (27 pass: setup, recovery,
  removal, clocks, DRC and LVS among them); the project's checks pass but for
  clock skew (runs/signoff_whole_base.rst, runs/eco_base.rst)
- the ECO stage by edit list (`make eco`, `eco/base.tcl`,
  `scripts/eco_forecast.tcl`)

Open:

- hold of `base_eco` (signoff/pending): 8 data inputs of bank 2 at
  -0.025 ns (fast) and one scan chain head at -0.077 ns (slow, shift and
  capture); and 2 antenna nets. The second ECO round `base_eco_eco`
  (`eco/base_eco.tcl`) passes slack, clocks, antenna and electrical, but has
  not had its GDS built or the whole sign-off run: `make signoff` builds one
  round
- clock tree: `clk` skew 0.824 ns against 0.6 (the project's check): the
  banks' branches arrive 0.4 to 0.6 ns after most of the core's registers,
  which needs a new tree, not an ECO
- 2,611 delay cells in `base_eco`, most of them for hold misses that the
  flow's two-corner sessions misstate (finding R7, runs/base_signoff.rst);
  the flow's hold repair still works that way
- mutants: 25 of 30 caught, 26 needed; the five survivors change no pin
  under the specification's rules (runs/mutants.rst, signoff/pending)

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
of commit 21db36c with an empty `HOME` it gave `7 passed, 0 failed` in 27
minutes (and from 321ae29 in 26, beside a whole sign-off run); the commits
after 21db36c change only records and the README.

## Build

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow's databases under `build/flow` |
| `make cts`, `make route`, `make final`, `make gds` | clock tree, routing, final database, sealed and filled GDS |
| `make views` | GDS, LEF, Liberty, netlist, SPEF, SDC and pinout for integration |
| `make signoff` | the chip rebuilt to its routed database, the ECO, the ECO variant's GDS and views, the whole sign-off, the BIST power run (`scripts/power_bist.sh`) and the project's own checks; `SIGNOFF_ARGS` passes options such as `--record` |
| `make check-spares`, `check-decap`, `check-utilization`, `check-clock-tree`, `scan-sim` | the project's own checks on the final database |
| `make image-routed` | the layout picture from the sealed GDS |
| `make eco` | the ECO stage: the edit list `eco/FLOW_VARIANT.tcl` on the final database, into the variant `FLOW_VARIANT_eco` (flow/eco.mk) |
| `make cases` | tests/cases regenerated from the reference model |
| `make taps-sweep` | lint and synthesis of a lane at every `TAPS` from 2 to 6 |

The ECO variant is built and checked as any other: `make FLOW_VARIANT=base_eco
gds views checks scan-sim` gives its sealed GDS, hand-off views (under
`build/flow/views/base_eco`) and the project's checks.

`build/` holds every result and is not committed.

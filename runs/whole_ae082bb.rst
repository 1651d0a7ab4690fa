Whole run of chip at commit ae082bb
===================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` in a clean clone
of commit ae082bb, from an empty build folder, in one go (2 h 20 min on
this machine). Its sign-off ran on the last ECO round, ``chip_eco``, and its
``runs/signoff.csv`` is the one committed. The commit differs from 89204a7
only in the hand-off Liberty models (``flow/views.tcl``, not a flow stage
input) and in records; every stage figure below repeats the run of 89204a7
(runs/whole_89204a7.rst) to the cell, as a fixed thread count should.

Result: ``SIGNOFF PASS``, 29 checks, and every project step after it passed;
``make signoff`` exited 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the flow's own lines)
   * - tree
     - fast hold session: 1,920 delay cells (bank inputs 1,584, scan heads
       87, formatter 54, reset 1, other 194); slow session 24 more; fast
       session again 1 more: 1,945 (bank inputs 1,584, scan heads 91,
       formatter 54, reset 1, other 215)
   * - global route
     - hold rounds of 37 and then 5 endpoints, 42 delay cells; six ADC
       capture registers left with hold by the per-pin step (setup slack
       0.75 to 0.89 ns); 0 overflow
   * - first detailed route
     - 14 min 32 s, 0 violations
   * - antenna rounds
     - 21,025 plain fill cells taken out; round 0: 106 gates, 1,380 decap
       cells taken out, 30 nets found; round 1: 17 gates, 3 nets; round 2:
       21 gates, 4 nets; 1 net left after the last round ("Found 1 net
       violations"), "antenna: 3 repair rounds, 199 diodes in the design",
       "antenna: the last detailed route left no violations"; route stage
       48 min 8 s
   * - ECO round 1 (``chip_eco1``)
     - query: hold 0.0298 ns (shift and capture, slow, 1 endpoint under the
       0.04 ns margin), setup 0.0808 ns (func and mbist, slow, 1 endpoint
       under 0.1 ns, 19 resize options timed), 1 antenna net; edits: a
       ``sg13g2_dlygate4sd1_1`` in front of ``u_adc_capture.a_q[5]/D``, a
       diode on ``u_aperture_memory.write_a_word_data[61]``, ``place8449``
       from ``buf_1`` to ``buf_2``; 601 nets rerouted, 0 violations; 3
       antenna nets after the reroute, 0 after 1 round; no route marker
   * - ECO round 2 (``chip_eco``)
     - query found no edit: worst setup 0.1359 ns (func and mbist, slow),
       0.1386 ns (capture, slow); worst hold 0.0445 ns (fast), 0.0517 ns
       (slow); 0 antenna nets. The database of round 1 is taken as it is

The second round's query times the same database that sign-off then times;
its figures against sign-off's: setup 0.1359 against 0.1359 ns (func,
slow), hold 0.0445 against 0.0444 ns (fast) and 0.0517 against 0.0517 ns
(slow), all within 0.001 ns. The first round's query times the routed
database before its edits, which sign-off does not time; after its three
edits the slow hold went from 0.0298 to 0.0517 ns and the func setup from
0.0808 to 0.1359 ns.

Sign-off of ``chip_eco``
------------------------

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 84 s
   PASS  slack        84 of 84 items passed, 175 s
   PASS  clocks       38 of 38 items passed, 330 s
   PASS  power        5 of 5 items passed, 533 s
   PASS  gatesim      24 of 24 items passed, 540 s
   PASS  ir           2 of 2 items passed, 676 s
   PASS  lvs          25 of 25 items passed, 877 s
   PASS  routing      6 of 6 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 2542 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pteropod_fes: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``lock`` is not applicable outside the working checkout, where the locked
limits' folder is absent. Figures from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, slow corner
     - +0.136 ns (func, mbist), +0.139 ns (shift, capture)
   * - worst hold
     - +0.044 ns (fast, shift and capture), +0.068 ns (fast, func and
       mbist), +0.052 ns (slow, shift and capture)
   * - power, IR drop
     - 104.7 mW at the typical corner over the workload's peak; 0.93%
       (11.2 mV) on VDD, 0.68% (8.1 mV) on VSS
   * - router violations, DRC
     - 0, 0 (889 markers inside the kit's pad cells, where a bond pad meets
       its I/O cell, not counted)
   * - die, utilization
     - 2,594 um square, 6,728,836 um2 (goal at most 6,728,836 um2); 57.9%
       final
   * - cells, wire
     - 29,243 logic cells (36,982 after synthesis), 38,977 placed; wire
       2,527,313 um, 269,290 vias
   * - coverage, mutants
     - 99.0% lines, 97.6% branches; 27 of 30, 19 of 20 in control

The project's steps after it
----------------------------

.. code-block:: text

   figures: power_mw=72.151   (scripts/power_bist.sh: power 5 of 5, ir 2 of 2, IR drop 0.77%)
   FOUR-STATE PASS: no control output unknown in 400 cycles after reset
   SCAN SHIFT PASS
   check_scan: 8 chains of 614 613 613 613 613 613 613 613 registers, every register on a chain
   check_spares: PASS 73 complete clusters (0 incomplete), farthest core point 186.3 um from a cluster near (2065, 2233) um, limit 200 um
   check_decap: PASS 0 gaps of 4 sites or more without decap (largest free gap 3 sites); 93552 decap cells, 1149609 um2
   check_utilization: PASS starting utilization 51.9% (limit 52%): cells 463797 um2, macros 1352287 um2, core 1869.1 x 1871.1 um
   check_clock_tree: PASS clk: 4496 sinks, insertion 2.901 to 3.164 ns (limit 3.5), skew 0.263 ns (limit 0.6)
   check_clock_tree: PASS adc_clk: 246 sinks, insertion 1.498 to 1.639 ns (limit 3.5), skew 0.141 ns (limit 0.6)
   check_clock_tree: PASS spi_sck: 154 sinks, insertion 1.956 to 1.980 ns (limit 3.5), skew 0.024 ns (limit 0.6)
   check_clock_tree: PASS clk_div2: 20 sinks, insertion 0.676 to 0.712 ns (limit 3.5), skew 0.035 ns (limit 0.6)

Every SRAM clock pin passed the check against its capture registers. The
hand-off views of ``chip_eco`` were built and checked in the same run: the
simulation netlist read back with each mode's SDC with every object matched,
the LVS netlist linked with every supply pin connected, the LEF outline
equal to the GDS bounding box (0,0;2594,2594), and the pinout of 76 pads
matching the RTL's ports.

Clock tree
----------

``scripts/check_clock_tree.tcl``: the tree stage and the routed database
before the antenna rounds are the figures of the run of 89204a7 (the same
databases); ``chip_eco`` is this run's ``make checks`` on its slow-corner
SPEF.

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``adc_clk`` skew
     - ``spi_sck`` skew
     - ``clk_div2`` skew
   * - tree stage (estimate), run of 89204a7
     - 2.875 to 3.049
     - 0.174
     - 0.164
     - 0.010
     - 0.071
   * - routed, before the antenna rounds, run of 89204a7
     - 2.901 to 3.164
     - 0.263
     - 0.141
     - 0.024
     - 0.037
   * - ``chip_eco``, this run
     - 2.901 to 3.164
     - 0.263
     - 0.141
     - 0.024
     - 0.035

Release run and confirmation
----------------------------

``signoff run signoff/pteropod_fes.toml --release -j 6`` on this run's
build folder gave ``SIGNOFF PASS pteropod_fes: 30 passed; not applicable:
lock, frozen, rebuilt, levels``; its ``record`` check compared the figures
with the committed ``runs/signoff.csv`` and passed. A second clean clone of
commit ae082bb, from an empty build folder, ran the same ``make signoff``:
``SIGNOFF PASS`` (29 checks), a ``runs/signoff.csv`` byte for byte equal to
this run's, and the same lines from every project step.

Confirmation on a replaced machine
----------------------------------

The machine that made the runs above was replaced, with their build folders.
On its successor, a clean clone of commit 2c62ea6 (the flow files of
ae082bb; later commits change records and documents) ran the same ``make
signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` from an empty build
folder, in 4 h 38 min beside the CI run, the resumed route stage and the
stricter antenna deck of runs/antenna_rounds.rst. It gave ``SIGNOFF PASS
pteropod_fes: 29 passed; not applicable: lock, frozen, rebuilt, levels,
record`` and exited 0, with a ``runs/signoff.csv`` byte for byte equal to
the committed one. Its stage lines repeat this run's: antenna rounds of 30,
3 and 4 nets with 1 left, the first ECO round's three edits (the delay cell
in front of ``u_adc_capture.a_q[5]``, the diode on
``write_a_word_data[61]``, ``place8449`` to ``buf_2``), no edit in the
second; and so do the project steps: BIST ``power_mw=72.151``, four-state
and scan shift pass, spares 186.3 um (73 clusters), decap (largest free
gap 3 sites), utilization 51.9% and 57.9%, ``clk`` 2.901 to 3.164 ns with
skew 0.263 ns, ``adc_clk`` 0.141, ``spi_sck`` 0.024, ``clk_div2`` 0.035 ns.

ECO on the second routed database
=================================

``make eco`` at commit 52df504: ``flow/eco.tcl`` with the edit list
``eco/base.tcl`` on the final database of ``base`` (runs/base_signoff.rst,
runs/signoff_whole_base.rst), into the variant ``base_eco``. The ECO of
runs/eco_first.rst repaired by ``repair_design`` and ``repair_timing`` in a
session with both corners loaded; this one makes only the edits that an edit
list names, each answering a miss of the sign-off run on ``base``.

Diagnosis
---------

The misses of ``base`` were read path by path, one corner and one mode a
session with the sign-off extraction (``scripts/eco_forecast.tcl`` with no
edit list gives the sign-off figures: setup -6.28 ns and hold -0.19 ns at
slow in func, hold -0.24 and -0.23 ns at typical and fast, hold -0.35 ns in
shift at slow).

- ``rst_n``: hold repair at global route strung 11 ``sg13g2_dlygate4sd3_1``
  (``hold12453`` to ``hold12470``) on the trunk after ``wire14824``; the
  trunk then reaches the reset synchronizers and the SPI registers 10 ns
  late. Its two-corner session gave ``clk_div2`` the slow corner's latency
  at the fast corner (the divider's latency is 2.7 ns over ``clk``'s at the
  slow corner), so it saw removal misses that single-corner timing does not.
- Output formatter: ``hold_data`` (``clk``) into ``out_data`` and
  ``out_valid`` (``clk_div2``) miss hold by up to 0.243 ns at the typical
  corner, for the same 2.7 ns of divider latency; setup has 7 ns to spare.
- Scan chain heads: ``adc_data_a`` into the five heads' ``SCD`` pins misses
  hold by 0.024 to 0.351 ns in shift at the slow corner; the same pins have
  only 0.68 to 1.05 ns of setup in func at the slow corner, so each needs
  the smallest delay cell that covers its miss.
- Clock slew: four tree branch buffers (``clkbuf_7_47_0``, ``clkbuf_7_112_0``,
  ``clkbuf_7_33_0`` of ``clk`` and ``clkbuf_2_3_0`` of ``clk_div2``) stand
  beside the dummy load that the tree builder left with them and drive
  loads 400 to 1,100 um away; five register clock pins see 157 to 360 ps at
  the typical corner.
- Antennas: the diodes that the flow's repair put on ``net10292`` and
  ``net12447`` lie 200 to 300 um from the gates that break the rule.

Edits and forecast
------------------

``eco/base.tcl``, through the procedures of ``flow/eco_edits.tcl``: the 11
delay cells out; two ``sg13g2_dlygate4sd3_1`` before the ``clk`` reset
synchronizer (whose removal in shift then misses by 0.96 ns without them)
and one before the ``clk_div2`` synchronizer; delay cells before 8 output
formatter pins and the five scan heads; a ``sg13g2_buf_16`` half way along
each of the four clock nets for its far loads; a short delay cell before 20
inputs of bank 2, whose write data registers come some 30 ps earlier
through the new clock buffer; a diode beside each of the two antenna gates.

``scripts/eco_forecast.tcl`` applies the list to the database in memory,
estimates the changed nets from their Steiner trees and times the rest with
the sign-off extraction, one corner and mode a session. With the committed
list, every mode and corner met (worst hold +0.03 ns at fast, worst setup
+0.19 ns at slow in func, shift slow setup +0.37 ns), and no register clock
pin was over 150 ps at the typical corner.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Tool's figures
   * - edits
     - ``eco: cells 44 added, 0 resized, 0 moved, 11 removed; 675 nets to
       reroute`` (38 delay cells, 4 buffers, 2 diodes; the nets on bank pins
       that lie on a global-route cell edge are rerouted too)
   * - detailed route
     - 0 violations at the end; 2,580,355 um of wire, 270,652 vias
   * - antenna rounds
     - 4 nets over the ratio after routing, 2 after the first round and 2
       after the second: ``net10292`` at ``hold12452/A`` (Metal2 ratio 958)
       and ``net12448`` at the new delay cell ``eco_delay_715390/A`` (609),
       against 200
   * - final report
     - 7 minutes
   * - whole stage
     - 1 hour 16 minutes on 8 threads, beside a sign-off run

The diode beside ``hold12452`` did not help: the router joined it to the net
through another branch, so the Metal2 piece on the gate carries no diode.
The tech LEF gives Metal2 a cumulative ratio of 200 without a diode and
3,200 and more with 0.16 um2 of diode on the piece; the antenna cell has
2.0 um2. A large buffer before each of the two gates (``sg13g2_buf_16``,
gate area 1.45 um2 against 0.109) would bring the same Metal2 piece under
200; that edit has not been made.

Sign-off on ``base_eco``
------------------------

``signoff run signoff/pteropod_fes.toml --only slack,clocks,antenna,electrical``
at commit d0d8d13 (pending rows still those of ``base``), against
runs/signoff_whole_base.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``base_eco``
   * - setup slack, worst of every mode and corner
     - -6.281 ns (recovery, ``rst_n``)
     - +0.193 ns; recovery and removal met in every mode
   * - hold, func and mbist, slow / typical / fast
     - -0.185 / -0.243 / -0.234 ns
     - met / met / -0.025 ns (bank 2 ``A_DIN[39]`` and 7 more of its inputs)
   * - hold, shift and capture, slow
     - -0.351 ns (5 scan heads)
     - -0.077 ns (``g_bank[4].read_data[0]/SCD`` from ``adc_data_a[6]``)
   * - clock slew at register clock pins, typical
     - 360 ps at 5 pins
     - met
   * - electrical
     - 37 of 37 items
     - 37 of 37 items
   * - antenna
     - 2 nets (469, 1212)
     - 2 nets (609, 958)

The command then asked for the rows of recovery, setup, removal and clock
slew to be removed from signoff/pending, since nothing fails under them.

Two forecasts were too kind. The short delay cell before bank 2's inputs
gives 0.084 ns at the fast corner, and the new clock buffer brings the
launching registers to 1.196 ns, so ``A_DIN[39]`` misses by 0.025 ns where
the forecast gave +0.05 ns; a ``sg13g2_dlygate4sd3_1`` there gives about
0.24 ns. The scan head ``g_bank[4].read_data[0]`` got a
``sg13g2_dlygate4sd1_1`` (0.35 ns at the slow corner) for a 0.024 ns miss
and now misses by 0.077 ns: its data arrive at 2.588 ns against 2.665 ns
required, where the forecast, with the changed nets estimated, had it met;
the difference was not traced further. Both need a
second ECO round, which has not been run.

Whole sign-off of ``base_eco``
------------------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` at commit d0d8d13, with the
pending rows of commit 321ae29 in place: the ECO found up to date, the
sealed and filled GDS and the views of ``base_eco`` built, then every check
in every mode and corner, and the project's checks.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 247 s
   OPEN  slack        78 of 84 items passed, 381 s
   PASS  clocks       38 of 38 items passed, 934 s
   OPEN  mutants      1 of 2 items passed, 3054 s
   PASS  lvs          25 of 25 items passed, 2185 s
   PASS  drc          3 of 3 items passed, 6680 s
   SIGNOFF OPEN pteropod_fes (not signed off): 27 passed; open: mutants, antenna, slack;
     not applicable: frozen, rebuilt, levels, record

The misses are those of the partial run above (hold -0.025 ns at bank 2's
inputs at fast, -0.077 ns at one scan head at slow; two antenna nets) and the
mutants. ``--record`` rewrote runs/signoff.csv: setup slack +0.192608 ns,
hold slack -0.07674 ns, power 106.937 mW, cell area 685,958 um2, wire
2,580,620 um. The project's checks: BIST power 73.8 mW (power and ir pass),
four-state simulation, scan shift simulation and scan chain check pass;
spares 186.9 um, decap and utilization (50.9%, 57.1% final) pass; the clock
tree check fails on ``clk`` skew, 0.824 ns (insertion 2.508 to 3.332 ns),
against 0.821 ns on ``base``: the ECO's clock buffers changed the latest
sinks by a few picoseconds and the early core registers not at all.

Second round: ``base_eco_eco``
------------------------------

``make eco FLOW_VARIANT=base_eco NUM_CORES=6`` with the edit list
``eco/base_eco.tcl`` (commit 7ebe24a, and the fill fix of commit 5108150):
one more short delay cell before bank 2's inputs 36 to 44, before the scan
head ``g_bank[4].read_data[0]`` and before two scan inputs within 0.02 ns
of a miss in the forecast, and a ``sg13g2_buf_16`` before each of the two
antenna gates, whose input gate area (1.45 um2 against 0.109) takes the long
Metal2 piece. The first try stopped at the final fill check
(``DPL-0033``, 93,933 overlaps): with no antenna round, the placer had not
read the rows again since the decap went in. A test on ``base_eco``'s
database gave 93,952 overlaps without a ``check_placement`` before the fill
and none with it; ``flow/eco.tcl`` now has it. The second try:
``eco: cells 14 added, 0 resized, 0 moved, 0 removed; 621 nets to
reroute``, no antenna violation after routing, 33 minutes on 6 threads and
8 for the final report.

``signoff run --only slack,clocks,antenna,electrical -D
results=build/flow/results/ihp-sg13g2/pteropod_fes/base_eco_eco``:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 72 s
           fail pending/*: nothing fails under the pending row pteropod_fes:antenna: remove the row
   PASS  electrical   37 of 37 items passed, 199 s
   FAIL  slack        84 of 85 items passed, 201 s
           fail pending/hold/*: nothing fails under the pending row pteropod_fes:slack:hold/*: remove the row
   PASS  clocks       38 of 38 items passed, 368 s
   figures: period_ns=8.333 setup_slack_ns=0.18262 hold_slack_ns=0.005864

Antennas, setup, hold, recovery, removal, clocks and the electrical limits
pass on ``base_eco_eco`` in every mode and corner; what fails is only the
pending rows of ``base_eco``, which that database no longer needs. Its GDS,
DRC, LVS and the other checks have not run: the whole ``make signoff``
builds one ECO round on ``base``, and taking the second round into it
(``FINAL_VARIANT`` of two rounds, and the stage stamps of an ECO variant)
is the next step. Hold is met by 0.006 ns at the worst endpoint, so the
margin is thin.

Two later changes to the ECO scripts change no edit of ``eco/base.tcl``: the
driver check of ``eco::delay_pins`` (commit 7ebe24a) and the placement
re-read before the final fill (commit 5108150). They were made while the
whole sign-off of ``base_eco`` ran, and the two files' dates were set back
by hand so that its later steps would not rebuild ``base_eco``; a rebuild
from the committed files runs the newer scripts. ``make signoff
FLOW_VARIANT=base_eco`` is not to be used as it stands: an ECO variant has
no stage stamps, so its first step would clean that variant.

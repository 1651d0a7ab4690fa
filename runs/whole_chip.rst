Whole run of chip at commit 3045394
===================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean clone of commit
3045394 with an empty build folder, 8 threads, variant ``chip`` (the 52%
outline, the planned clock tree, hold by corner). The end of a session
stopped it in the first antenna round of the route stage. The stage was taken
up again from the database that ``flow/antenna.tcl`` saves after the first
detailed route, by the steps of ``flow/route_resume.tcl`` (``make
route-resume``, committed later), and ``make signoff`` then went on from the
stages its stamps kept.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Elapsed
   * - synthesis to detailed placement
     - as ``chip`` of runs/outline.rst
     - 14 min
   * - clock tree and three hold sessions
     - databases equal in size to those of ``chip2`` (runs/tree_and_hold.rst),
       1,901 delay cells (1,589 at the bank inputs)
     - 5 min
   * - global route
     - no overflow
     - 10 min
   * - first detailed route
     - no violation after iteration 41 of 64, 52 antenna nets
     - 53 min
   * - antenna rounds
     - 52, 5, 3 nets, 2 left; 315 diodes
     - 98 min
   * - final report
     - 6_final.odb
     - 7 min
   * - ECO round 1 (``chip_eco1``)
     - 12 edits, 614 nets rerouted, no violation after iteration 21
     - 31 min

Antenna rounds
--------------

Each round takes out the plain fill cells and the decap within 10 um of each
violating gate, repairs with a ratio margin of 30, refills decap and routes
again (``flow/antenna.tcl``):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets
     - Gates
     - Decap taken out
     - Diodes
     - Reroute clean at iteration
   * - 0
     - 52
     - 177
     - 2,595
     - 158
     - 21
   * - 1
     - 5
     - 17
     - 340
     - 26
     - 16
   * - 2
     - 3
     - 6
     - 97
     - 6
     - 39

Two nets were left for the ECO (``_00033_`` into bank 3's write enable
register and ``_15452_``), both with a free site for a diode beside the gate.

Clock tree after routing
------------------------

``make check-clock-tree``'s script on ``chip``'s routed database with the
slow-corner SPEF that ``flow/views.tcl`` writes (before the ECO):

.. code-block:: text

   check_clock_tree: PASS clk: 4496 sinks, insertion 2.817 to 3.165 ns (limit 3.5), skew 0.348 ns (limit 0.6)
   check_clock_tree: PASS adc_clk: 246 sinks, insertion 1.617 to 1.651 ns (limit 3.5), skew 0.034 ns (limit 0.6)
   check_clock_tree: PASS spi_sck: 154 sinks, insertion 1.806 to 1.834 ns (limit 3.5), skew 0.028 ns (limit 0.6)
   check_clock_tree: PASS clk_div2: 20 sinks, insertion 0.656 to 0.696 ns (limit 3.5), skew 0.040 ns (limit 0.6)

Every SRAM clock pin passes against its read registers (the correction
table's at 3.140 ns against 2.998 to 3.165 ns). ``clk`` has 0.348 ns of skew
extracted against 0.183 ns at the tree stage, and 0.824 ns on ``base_eco``.

ECO query on the routed chip
----------------------------

The query of the first ECO round (``flow/eco_find.sh``, one corner and mode a
session, extracted parasitics) on ``chip``'s final database:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold, slow
     - Hold, fast
     - Setup, slow
   * - func, mbist
     - +0.243
     - +0.051
     - +0.090
   * - shift, capture
     - -0.534
     - +0.008
     - +0.335

Setup binds at the memory collars' ``bist_fail`` registers. Every hold miss
is at the slow corner in shift and capture, on paths from the ADC data pads,
which carry scan data in test mode: seven chain heads' scan data pins
(-0.534 to -0.001 ns) and three ADC input registers (-0.028 to +0.018 ns).
The tester's inputs change 1.0 ns after the clock pad's edge, and the heads
are clocked 2.8 to 3.2 ns after it.

The query could not delay the heads enough. In the functional and BIST modes
the same pad-to-head paths come under the 8 ns bound of the ADC-to-core
crossing, with the input's 4.5 ns taken first, so setup left only 0.41 to
1.02 ns at the slow corner: two heads got no delay cell (the smallest takes
0.42 ns there), five got part of what they need, and the round's forecast
kept -0.181 ns. A trial with buffers as the smallest delays (not committed)
forecast -0.264 ns, since the pad nets that the buffers split are then
estimated shorter than they were routed.

Those paths are no crossing: ``scan_enable`` selects a head's scan data pin
in the shift mode only, and holds it unselected in the modes that carry the
bound. A bound of 16 ns in those modes (commit 8d8b72c) broke the
specification's limit of 8 ns on a crossing's bound (``signoff --early``:
``set_max_delay: 16 (at most 8)``). The constraints of commit ff56797 keep
8 ns for the pad-to-head paths but count it to the heads' own clock, without
``-ignore_clock_latency``, so that the heads' 2.8 to 3.2 ns of clock latency
is room for delay. On the routed chip the correction table's head then has
2.95 ns of setup slack in the functional mode at the slow corner, against
0.41 ns, while the ADC register on the same pad keeps its ADC-clock check
(3.65 ns), and ``signoff --early`` passes its sdc, constrained and
exceptions checks. The flow's hold sessions and the ECO then have room to
delay the heads. That needs a new whole run, from synthesis, since the
constraints are an input of every stage.

The run of commit 3045394 therefore cannot pass the sign-off. It was stopped
when its first ECO round ended, and ``chip_eco1`` went through the GDS and a
whole sign-off run of its own as a pilot (below).

ECO round 1
-----------

The round put the nine delay cells and three diodes of its list in, rerouted
614 nets (no violation after iteration 21), found 3 antenna nets on the
rerouted wires, added 3 diodes and routed again: no antenna violation left,
no routing violation after iteration 11.

Pilot sign-off of chip_eco1
---------------------------

``signoff run signoff/pteropod_fes.toml -D
results=build/flow/results/ihp-sg13g2/pteropod_fes/chip_eco1`` with its own
output folder, 6 jobs, on ``make FLOW_VARIANT=chip_eco1 gds`` in the clone of
3045394 (no locked limits beside that clone, so ``lock`` reads N/A):

.. code-block:: text

   PASS  design, size, structure, bench, equiv, crossings, coverage, placement,
         parasitics, antenna, electrical, corners, exceptions, constrained,
         clocks, sdc, lvs, routing, grid, power, ir, macros, gatesim, rtl, mutants
   FAIL  slack        82 of 84 items passed
         fail hold/shift/slow_1p08V_125C: -0.18105 ns (at least 0), adc_data_a[0] to u_calibration.u_correction_table.read_data[1]$_DFF_PN0_/SCD; 6 of 11458 endpoints miss, by 0.6185 ns in all
         fail hold/capture/slow_1p08V_125C: -0.18105 ns (at least 0), same
   PASS  drc          3 of 3 items passed, 5688 s
   FAIL  record       17 of 22 items passed
         (the recorded figures are base_eco's; the pilot ran without --record)

Every class that the planned tree and the antenna rounds were to close
passes on the routed chip: the clock checks, antennas, slew and
capacitance, DRC with density and antennas, LVS, routing, IR drop (0.88% on
VDD at 104.0 mW); setup passes in every mode with +0.108 ns
at the slow corner (bank 0's collar ``bist_fail``). The one miss is the scan
heads' hold, as the query forecast (-0.181 ns). The project's own checks on
the same database:

.. code-block:: text

   check_spares: FAIL 64 complete clusters (0 incomplete), farthest core point 269.5 um from a cluster near (820, 2233) um, limit 200 um
   check_decap: PASS 0 gaps of 4 sites or more without decap (largest free gap 3 sites); 93984 decap cells, 1155189 um2
   check_utilization: PASS starting utilization 51.9% (limit 52%): cells 463797 um2, macros 1352287 um2, core 1869.1 x 1871.1 um
   check_scan: 8 chains of 614 613 613 613 613 613 613 613 registers, every register on a chain
   SCAN SHIFT PASS
   BIST power (the steps of scripts/power_bist.sh on chip_eco1): PASS power, PASS ir; 71.7 mW against the workload's 104.0 mW, IR drop 0.77%

Spare cells
-----------

The spare-cell distance fails on the 52% outline. ``flow/spares.tcl`` found
the macros' halos as hard blockages that hold a macro, and the floorplan now
draws each halo as four strips (MPL-0065), so every strip was taken for a
back strip and no bank was kept out: grid points on a bank stayed there,
and the legalizer moved their clusters off the banks, leaving 64 clusters and
a hole of 269.5 um over the north banks. The script now takes each macro's
box with its halo (``SPARE_MACRO_HALO``, since ORFS clears
``MACRO_PLACE_HALO`` after the floorplan) and calls a hard blockage inside it
a halo strip. A placement with the fix (commit 1ff3277) has 73 clusters and
186.4 um at most:

.. code-block:: text

   spares: 73 clusters, farthest core point 174.8 um from one
   check_spares: PASS 73 complete clusters (0 incomplete), farthest core point 186.4 um from a cluster near (2225, 1558) um, limit 200 um

CI now runs the check on its placed database, and it fails there on the
placement of 3045394 (267.5 um).

Next whole run
--------------

The constraints of ff56797 and the spare cells of 1ff3277 change synthesis
and placement, so the next whole run starts from an empty build folder:
``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean clone of 1ff3277, 8
threads, started while the pilot's DRC ran. On a first try of
ff56797 (stopped for the spare cells) the tree stage's slow-corner hold
session left -0.46 ns at its estimate, against -0.86 ns with the 8 ns
crossing bound, and the first detailed route ended with 37 antenna nets
against 52. In the run of 1ff3277 the same session added 24 delay cells
(1,949 in all, 96 at scan heads) and left -0.565 ns at its estimate, all of
it at one head, ``u_lane_b.taps[2]`` (RSZ-0064 after 30 iterations, with
buffers added elsewhere). The cause, read on the tree stage's database with
the flow's constraints at the slow corner (``report_checks`` to the head and
to its neighbour): the fast session's delay cell ``hold13222``
(``sg13g2_dlygate4sd3_1``, 0.97 ns) drives both the head's scan data pin and
``u_adc_capture.a_q[2]/D``, the capture register of the same pad. The head
has 3.458 ns of setup room, but the capture register has 0.782 ns on
``adc_clk`` (its input window). More delay on the shared net would take that
register under the 0.2 ns setup margin, and the repair did not give the head
a delay of its own. The global-route stage's own hold step
(``flow/global_route.tcl``) puts a delay cell in front of each pin under the
margin alone, while the pin's setup slack is 1 ns or more: in this run it
added 120 (110, 9 and 1 endpoints in three rounds), the head among them, and
left the capture registers' pins (0.76 to 0.89 ns of setup) to the ECO.

Estimate against sign-off
-------------------------

``scripts/estimate_error.tcl`` timed ``chip_eco1``'s final database in the
functional mode with the flow's estimate (placement parasitics, clock wires
as Metal5), one corner a session, and ``scripts/estimate_error.py`` compared
it endpoint by endpoint with the pilot sign-off run's ``sta.tsv`` of the same
database (sign-off minus estimate). On ``base_eco`` the same scripts give
the figures of runs/tree_and_hold.rst (1st percentile -0.126 ns by their
rounding, -0.125 there).

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints
     - Median
     - 1st percentile
     - Worst
     - Passing the estimate, failing sign-off
   * - hold, fast, estimate under 0.3 ns
     - 7,567
     - -0.004
     - -0.046
     - -0.122 (bank 6 ``A_BIST_ADDR[5]``)
     - 0
   * - hold, slow, estimate under 0.3 ns
     - 20
     - +0.048
     - -0.036
     - -0.036
     - 0
   * - setup, slow, estimate under 1.0 ns
     - 508
     - 0.000
     - -0.021
     - -0.672 (bank 6 collar ``bist_fail``)
     - 0
   * - same, ``base_eco`` (old tree)
     - 500
     - -0.169
     - -0.358
     - -0.454
     - 0

With the planned tree the estimate is close to sign-off: the old tree's
errors came from its clock branches over the bank row. ``HOLD_SLACK_MARGIN``
stays at 0.1 ns, twice the 1st percentile at the fast corner, and no endpoint
that the estimate passed failed at sign-off. ``SETUP_SLACK_MARGIN`` stays at
0.2 ns, ten times the 1st percentile. The worst setup error is on the memory
collars' ``bist_fail`` registers, where a ``sg13g2_buf_1`` drives a routed
net of 174 fF (0.82 ns at the slow corner); no margin of the flow covers
0.67 ns, and these registers pass at sign-off with 0.108 ns or more.

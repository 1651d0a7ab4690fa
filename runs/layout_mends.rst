Layout run of the firing and table-reset mends
==============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` in the main build
folder, started once the RTL of the mends was final (runs/firing_mends.rst).
The flow's inputs are those of commit 1dd015b up to the route stage; the run
was restarted twice in its placement stage, where the reset trees did not find
``datapath_rst_n`` (commits a804feb and 3987800, below). It is not one
uninterrupted run from an empty folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the flow's own lines)
   * - synthesis to placement
     - 27 s of synthesis; reset trees of 3,877 (``datapath_rst_n``), 324,
       244, 84, 72, 18 and 6 reset pins, worst estimated slew 0.286 ns
   * - tree (5 min 32 s, then three hold sessions)
     - ``clk`` 2.831 to 3.335 ns at 4,671 sinks, skew 0.504 ns (30e1049:
       2.857 to 3.337 ns, 0.480 ns); delay cells after the last hold
       session 1,895 (bank 965, table 284, scan 310, formatter 63, reset 2,
       other 271)
   * - global route (15 min 28 s)
     - 0 overflow; 129 delay cells for hold; five ADC capture inputs left
       with setup 0.72 to 0.82 ns
   * - route (45 min 23 s)
     - first detailed route 0 violations; antenna round 0, 143 gates (1,355
       violations at the start of its detailed route, 0 at its end, about 8
       minutes); round 1, 5 gates; 276 diodes; no marker left
   * - ECO round 1
     - 47 buffers at driver pins over 90% of their capacitance limit, one
       clock buffer to the next larger master, 688 nets routed again, one
       wire rejoined (``u_aperture_memory.queue_valid[0]``); 0 markers
   * - ECO round 2
     - three delay cells for hold (two ADC capture inputs, one bank data
       input), one buffer to ``sg13g2_buf_16``; 0 markers

The query of both rounds left one finding open:
``clkbuf_3_4_0_clk_gated_49`` (``sg13g2_buf_16``, already the largest) gave
``u_lane_b.packed_samples[39]`` 0.218 ns of clock slew at the slow corner.

Reset trees
-----------

The table ports' enables now take ``datapath_rst_n`` as a synchronous clear,
so it feeds logic as well as reset pins. Synthesis rebuilt the domain reset
through an inverter and a buffer, and the floorplan's buffer removal left the
net as ``_19089_``. The tree step stopped (``reset_tree: no reset pin on
datapath_rst_n``, then ``no net datapath_rst_n``). It now finds a domain reset
through the buffers above it or, with its name gone, as the nearest root below
its synchronizer's last stage, and gives the root its name back.

Sign-off
--------

The first sign-off, on the database of ECO round 2, passed 20 checks (lock,
design, size, structure, antenna, placement, equiv, crossings, parasitics,
bench, electrical, grid, corners, slack, coverage, constrained, exceptions,
sdc, lvs among them) and failed ``clocks``::

    FAIL  clocks       34 of 38 items passed, 709 s
            fail slew/func/typ_1p20V_25C: 178.71 ps (at most 150), u_lane_b.packed_samples[39]$_DFF_PN0_/CLK; 3 of 5069 pins over

The run was stopped there. The leaf's six sinks lie in two groups 252.8 um
apart, with the buffer among the northern three. The ECO now splits such a
leaf: the far group goes to a second ``sg13g2_buf_16`` on the same parent
net at that group's centre (commit a968824). The make was started again and
took up from the route stage's database, so only the ECO rounds, GDS, views
and sign-off ran again.

The second sign-off, on the database of ECO round 2 with the leaf split
(``eco: split_leaf clkbuf_3_4_0_clk_gated_49: 3 of 6 sinks, 252.8 um apart
from the rest, to eco_leaf_48``), passed ``clocks`` and failed two goals::

    PASS  clocks       38 of 38 items passed, 595 s
    PASS  drc          3 of 3 items passed, 2371 s
    FAIL  goals        4 of 6 items passed, 0 s
            fail cell_area_um2: 6.6981e+05 (at most 6.6e+05)
            fail setup_slack_ns: 0.10067 (at least 0.136)
    SIGNOFF FAIL pteropod_fes (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 864159f (before the mends)
     - this run
   * - ``cell_area_um2``
     - 653,090
     - 669,808
   * - ``setup_slack_ns``
     - +0.214
     - +0.101
   * - ``power_mw``
     - 78.9
     - 79.602
   * - ``hold_slack_ns``
     -
     - +0.040
   * - ``synth_cells``
     -
     - 32,654

At this sign-off the misses had not been read (they are, in "The two goals"
below). The figures that ``--record`` wrote to runs/signoff.csv were not
kept, and the project's own steps after the sign-off were stopped unread.

The two goals
-------------

Read on the second sign-off's reports and the final database of ECO round 2
(commit fc6f95b's run):

- Setup. One endpoint lay under +0.136 ns at the slow corner:
  ``u_calibration.u_accumulator.read_data[23]`` from the accumulator's
  ``A_DOUT[23]``, +0.101 ns; the next was +0.239 ns
  (``u_aperture_memory.slot_sample[4]``). The accumulator faces its pins
  south into the calibration channel, while 21 of its 64 read registers were
  placed north of it, next to their loads; ``A_DOUT[23]`` reached its
  register round the 784 um macro through ten ``wire*`` buffers (2.05 ns of
  the 8.333 ns period, after the macro's 5.5 ns clock-to-output). The ECO
  query of round 1 read the worst setup as +0.103 ns as routed (at
  ``u_calibration.u_correction_table.address_q[5]``); after round 1 routed
  the memory pins' nets again, round 2's query read ``read_data[23]`` at
  -0.009 ns and resized it to just above its margin of 0.1 ns.
- Area. By class on that database: registers 329,136 um2 (5,215 cells),
  logic 202,442, buffers 44,536, clock buffers 41,455, delay cells 33,456,
  tie cells 14,624 (2,015 cells), clock gates 2,498. Of the tie cells 1,419
  each held one SRAM bit-mask or delay pin and 444 the reset pin of one
  register without a reset: the floorplan's tie repair gives every tied input
  a cell of its own. Against 864159f, synthesis of the mended RTL (``make
  synth``, 27 s, compared with the same step at 864159f) gave 12,110 um2
  more: 138 more registers (each lane 58 for the pending copies of its
  firing's fields and correction word, the sequencer 18 for its queue,
  calibration 3) and 2,950 um2 more buffers.

Mends, as ECO scripts (commit fdad5f8):

- ``flow/eco_ties.tcl`` joins tie cells that each hold one input: one SRAM's
  tied pins in runs along its pin edge of at most eight pins within 40 um,
  and other tied inputs within 30 um of a group's first load, at most eight
  a tie cell (the liberty's fanout limit). ``eco::merge_ties`` moves the loads
  and takes out the tie cells left without one. Applied in memory to the
  database above it took out 1,530 of 1,869 such cells, 669,808 to 658,703
  um2.
- The query's setup margin rises from 0.1 to 0.17 ns, so that the rounds
  resize for the goal with room for the next route.

ECO rounds again
----------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` at commit fdad5f8,
in the same build folder: the flow's stages were unchanged and kept, and both
ECO rounds ran again from the route stage's database.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits and figures (the rounds' own lines)
   * - 1 (30 min 26 s)
     - 317 tie groups, 1,530 tie cells taken out; 16 buffers at driver pins
       over 90% of their capacitance limit; 29 delay cells for hold (ADC
       capture and memory inputs); the clock leaf split; one buffer resized
       for setup (``place9380``, from +0.103 ns at
       ``u_calibration.u_correction_table.address_q[5]``). ``eco: cells 48
       added, 3 resized, 0 moved, 1530 removed; 753 nets to reroute``; two
       antenna rounds, 0 nets left; one wire rejoined
   * - 2 (11 min 49 s)
     - as routed, ``read_data[23]`` again -0.015 ns; ``wire13587`` to
       ``sg13g2_buf_16`` and ``wire13588`` to ``sg13g2_buf_8`` (forecast
       +0.188 ns); 8 delay cells for hold; no tie group left. ``eco: cells
       8 added, 2 resized, 0 moved, 0 removed; 391 nets to reroute``

By class on the database of round 2: tie cells 485 (3,520 um2), registers,
logic and clock buffers as before, buffers 44,553 um2, delay cells 2,057
(33,528 um2).

Sign-off of the rounds
----------------------

On the database of round 2, after its GDS and views (DRC 3,140 s of the
run)::

    SIGNOFF PASS pteropod_fes: 30 passed; not applicable: frozen, rebuilt, levels, record

``goals`` passed 6 of 6: ``cell_area_um2`` 658,825 um2 (at most 660,000),
``setup_slack_ns`` +0.18739 (at least +0.136, at
``u_calibration.u_accumulator.read_data[23]``; next +0.237 at
``u_aperture_memory.slot_sample[4]``), ``power_mw`` 79.613 (at most 95).
Hold +0.040 ns, 36,006 placed cells, utilization 57.5%, wire 2,713,539 um,
IR drop 0.754%, 0 DRC markers. ``--record`` wrote runs/signoff.csv, which
the next run's record then replaced.

The project's steps after it, in the same ``make signoff``, all passed: BIST
power 45.784 mW; ``FOUR-STATE PASS``; ``SCAN SHIFT PASS``; 8 chains of 633
to 634 registers, every register on a chain, 81 clock gates opened by
``scan_enable``; spare cells (73 clusters); decap; utilization (51.5% at the
start, 57.5% final); the clock tree at both corners (``clk`` slow 2.673 to
3.251 ns, skew 0.578 ns, limit 0.6; memory clock offset 0.265 to 0.357 ns);
``check_delay_cells: OPEN 1306 delay cells at the bank and table inputs
(limit 900), 2059 in all``, a listed miss.

Run by hand afterwards, ``make check-reset-slew`` with the final database and
the slow SPEF of the views: ``4625 reset pins on 7 nets, worst slew 0.448 ns
at a reset pin``, ``1.574 ns over every load
(reset_tree_div2_rst_n_repeater_9/A)``, ``FAIL``. The same check on the
route stage's database and its SPEF read 1.331 ns there. The repeater is a
``sg13g2_buf_8`` placed about 680 um (x plus y) from
``reset_tree_div2_rst_n_repeater_8``, which drives it alone. Sign-off's slew
limits passed. The next section answers it.

The layout picture of the README was first made from this run's GDS (``make
image-routed FLOW_VARIANT=chip_eco``).

Reset tree slew
---------------

The ECO query now also reads every net of the reset trees at the slow corner
and puts a ``sg13g2_buf_8`` halfway from the driver to the loads that see
over 0.45 ns of slew (``eco::buffer_reset``, commits 50c96fa and 9602bed).
Its first run (50c96fa) held the new buffers dont_touch like the tree's own
cells; ``global_connect`` passed over them, and the views' LVS netlist check
stopped the run before sign-off (``pteropod_fes_lvs.v FAILED, 6 supply pins
unconnected``). At 9602bed the new buffer stays free and its nets keep the
tree's dont_touch.

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` at commit 9602bed,
in the same build folder: the flow's stages were kept, both ECO rounds ran
again.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits and figures (the rounds' own lines)
   * - 1 (22 min 52 s)
     - as in the round above, and three reset tree buffers
       (``reset_tree_datapath_rst_n_1_406_net``,
       ``reset_tree_datapath_rst_n_2_0_net``,
       ``reset_tree_div2_rst_n_repeater_8_net``; ``eco_find: 3 of 792 reset
       tree nets with loads over 0.45 ns of slew``). ``eco: cells 51 added, 3
       resized, 0 moved, 1530 removed; 759 nets to reroute``; one antenna
       round, 0 nets left
   * - 2 (10 min 46 s)
     - ``eco_find: 0 of 794 reset tree nets``; ``read_data[23]`` as routed
       +0.016 ns, ``wire13587`` to ``sg13g2_buf_16`` and ``wire13583`` to
       ``sg13g2_buf_8`` (forecast +0.204 ns); 8 delay cells for hold.
       ``eco: cells 8 added, 2 resized, 0 moved, 0 removed; 392 nets to
       reroute``

``make check-reset-slew`` with the final database and the slow SPEF of the
views, by hand once the views were written: ``4625 reset pins on 7 nets,
worst slew 0.426 ns at a reset pin``, ``0.469 ns over every load
(reset_tree_rst_n_core_repeater_1/A)``, ``PASS``; the div2 tree's worst is
now 0.160 ns.

By class: buffers 4,310 (44,623 um2), the rest as in the rounds above.

Its sign-off, on the database of round 2 (DRC 2,361 s)::

    SIGNOFF PASS pteropod_fes: 30 passed; not applicable: frozen, rebuilt, levels, record

``goals`` 6 of 6: ``cell_area_um2`` 658,874 um2, ``setup_slack_ns``
+0.22016 (at ``u_calibration.u_accumulator.read_data[23]``; next +0.237 at
``u_aperture_memory.slot_sample[4]``), ``power_mw`` 79.609. Hold +0.040 ns,
36,005 placed cells, utilization 57.5%, wire 2,707,644 um, IR drop 0.754%,
0 DRC markers. ``--record`` wrote runs/signoff.csv, which was release 1.2's
record until the whole run of eab7bbf wrote main's (runs/signal_slew.rst). The project's steps after it all passed as in the run above (BIST
power 45.78 mW, four-state, scan shift, 8 chains, spares, decap,
utilization, clock tree at both corners), and ``check_delay_cells: OPEN 1306
delay cells``, the listed miss. The README's layout picture is from this
run's GDS.

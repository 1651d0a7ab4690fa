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

The area and slack misses were not looked into: neither the paths behind the
setup slack nor the area by unit were read. The figures that ``--record``
wrote to runs/signoff.csv were not kept, since that file holds the signed-off
release's record. The project's own steps after the sign-off (BIST power,
four-state and scan simulations, the checks on the final database) were
stopped unread.

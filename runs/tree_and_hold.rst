Planned clock tree and hold by corner
=====================================

Variant ``chip2``: the placement of variant ``chip`` (the 52% outline,
runs/outline.rst) through the clock tree, the hold sessions and global
routing with the scripts of this change, on 8 threads.

Clock tree
----------

On ``base_eco`` the sign-off parasitics gave ``clk`` 2.508 to 3.332 ns over
4,496 sinks (0.824 ns of skew). Tracing the latest sinks showed the cause:
the tree builder centred one H-tree on the whole core and legalized the
buffers meant for the bank array below it, so a level-7 buffer at
(890, 1149) drove a leaf buffer at (845, 2000) in channel N over 850 um of
wire:

.. code-block:: text

   clkbuf_leaf_125_clk_core_regs   sg13g2_buf_16  ( 844.8,1999.6) out 3.077
   clkbuf_7_46_0_clk_core_regs     sg13g2_buf_16  ( 890.9,1149.1) out 2.624
   ...
   clkbuf_regs_0_clk               sg13g2_buf_16  (1342.6,1228.5) out 0.981
   u_pad_clk.u_cell                sg13g2_IOPadIn (2170.0, 140.0) out 0.614

The south half arrived at 2.5 to 2.6 ns, channels N and S at 2.8 to 3.1 ns
and the bank clock pins at 3.07 to 3.26 ns.

The tree is now planned (``flow/pre_cts.tcl``, doc/plan.rst): a trunk from
the pad to the spine's mouth, and at the mouth one branch to a root in each
bank channel, one to the south logic and tables, one to the test clock muxes.
The sinks are split by query: everything at or above the middle of the bank
array goes to channel N, the rest of the array and 20 um below it to channel
S, the rest to the south. The tree builder then clusters each root's sinks
alone (``-clk_nets``). After the tree, buffers before the early roots bring
the middle of each branch's arrivals to the latest one (``flow/cts.tcl``):

.. code-block:: text

   pre_cts: channel_n, 568 sinks, root at 1329 1959
   pre_cts: channel_s, 868 sinks, root at 1329 1441
   pre_cts: south, 3049 sinks, root at 1291 816
   cts: round 0, channel_s at 2.660 ns against 2.816, 1 buffers
   cts: round 0, south at 2.754 ns against 2.816, 1 buffers
   cts: round 1, channel_s at 2.758 ns against 2.852, 1 buffers
   cts: branch channel_n, clk at 2.784 to 2.848 ns
   cts: branch channel_s, clk at 2.840 to 2.873 ns
   cts: branch south, clk at 2.763 to 2.941 ns

``make check-clock-tree`` on the tree stage's database (slow corner,
placement parasitics, clock wires as Metal5):

.. code-block:: text

   check_clock_tree: PASS clk: 4496 sinks, insertion 2.770 to 2.953 ns (limit 3.5), skew 0.183 ns (limit 0.6)
   check_clock_tree: PASS adc_clk: 246 sinks, insertion 2.218 to 2.248 ns (limit 3.5), skew 0.030 ns (limit 0.6)
   check_clock_tree: PASS spi_sck: 154 sinks, insertion 1.828 to 1.839 ns (limit 3.5), skew 0.011 ns (limit 0.6)
   check_clock_tree: PASS clk_div2: 20 sinks, insertion 0.625 to 0.723 ns (limit 3.5), skew 0.098 ns (limit 0.6)

Every SRAM clock pin passes against the registers on its read data (bank 2:
2.794 ns against 2.794 to 2.868 ns).

Two first tries failed and are kept here. With the clock inverter of
``out_clk`` on the mux branch, its register arrived at 1.631 ns and the
``clk`` skew read 1.320 ns; the inverter now hangs on the south root like any
other sink. With the test clock muxes balanced to ``clk`` (five buffers before
the ADC mux), the ADC domain's registers in capture missed hold by 0.60 ns at
the slow corner on the tester's inputs, which are timed from the clock pad;
the muxes now stay early.

Hold by corner
--------------

With both corners in one session, the divided clock ``clk_div2`` and the
forwarded ``out_clk`` take the slow corner's latency up to their divider at
the fast corner too. On ``base`` the tree stage repaired 1,220 endpoints with
2,032 delay cells in such a session, and global routing added 553 more for
685 endpoints, 11 of them on the ``rst_n`` trunk (recovery -6.28 ns at
sign-off). Hold is now repaired in sessions of one corner each
(``flow/hold.tcl``): fast, then slow with a setup repair, then fast again.
Global routing keeps its slew, capacitance and setup repair; its hold
margin is set out of reach, and its own rounds delay only endpoints below the
flow's margin whose setup slack allows. The ``rst_n`` removal check against
``clk_div2`` in the flow's constraints is no check of any sign-off mode
(``clk_div2`` exists only in the functional mode, where ``rst_n`` is out of
hold), so it is false there.

.. code-block:: text

   hold: fast corner, 1883 delay cells added, 1883 in the design (bank 1589 scan 70 formatter 54 reset 1 other 169)
   hold: slow corner, 18 delay cells added, 1901 in the design (bank 1589 scan 71 formatter 54 reset 1 other 186)
   hold: fast corner, 0 delay cells added, 1901 in the design (bank 1589 scan 71 formatter 54 reset 1 other 186)
   global_route: 34 delay cells for hold after the repair

Delay cells by the pin at the end of their chain (``scripts/delay_cells.tcl``):

.. list-table::
   :header-rows: 1

   * - Place
     - ``base`` after the tree
     - ``base`` final
     - ``chip2`` after the tree
   * - bank inputs
     - 1,600
     - 1,932
     - 1,589
   * - scan heads (SCD)
     - 115
     - 208
     - 71
   * - output formatter
     - 50
     - 48
     - 54
   * - reset pins
     - 9
     - 9
     - 1
   * - other
     - 258
     - 388
     - 186
   * - total
     - 2,032
     - 2,585
     - 1,901

The plan's budget is about 1,500, nearly all of it at the bank inputs, whose
hold is 0.41 ns at the fast corner and 1.05 ns at the slow corner in the SRAM
Liberty (A_DIN). The bank inputs take about as many cells as ``base`` did
after its tree (1,600); 332 of the 1,932 in its final database came from the
two-corner repair at global routing. Clocking each bank up to 0.3 ns before
its registers, as the clock check allows, would take part of that hold from
the tree; it was not tried, to keep the skew margin for the ECO.

What the sessions leave is at the slow corner: the ADC input registers
(``u_adc_capture.a_q``, -0.28 ns in the functional mode and -0.86 ns in
capture) and the scan chain heads in shift, whose setup in the flow's merged
constraints is held by the ADC input window. These go to the ECO.

Global route
------------

The global route of ``chip2`` has no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          316496         75275           23.78%             0 /  0 /  0
   Metal3          538949        111291           20.65%             0 /  0 /  0
   Metal4          773241         49303            6.38%             0 /  0 /  0
   Metal5         1125086         79283            7.05%             0 /  0 /  0
   TopMetal1       189019         15619            8.26%             0 /  0 /  0
   TopMetal2        93413          2028            2.17%             0 /  0 /  0
   Total          3036204        332799           10.96%             0 /  0 /  0

The spine's congestion map (doc/images/congestion_spine.png) is fullest where
channel S meets the spine and along channel S, 80 to 100% of the tracks in
places, with the spine above channel S at 40 to 60%.

Margins against the estimate's error
------------------------------------

The flow repairs against placement parasitics (``flow/layer_rc.tcl``, clock
wires as Metal5). Its error against sign-off was measured on ``base_eco``,
whose final database the whole sign-off run extracted: the same netlist timed
in the functional mode with the flow's estimate, one corner a session, and
compared endpoint by endpoint with sign-off's ``sta.tsv`` (sign-off minus
estimate):

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints
     - Median
     - 1st percentile
     - Worst
   * - hold, fast corner, estimate under 0.3 ns
     - 7,487
     - 0.000
     - -0.125
     - -0.239 (bank 2 ``A_DIN[38]``)
   * - setup, slow corner, estimate under 1.0 ns
     - 500
     - -0.169
     - -0.358
     - -0.454 (bank 2 ``read_data[42]``)

With ``HOLD_SLACK_MARGIN`` at 0.1 ns, 8 endpoints that the estimate passed
failed at sign-off, all of them bank 2 inputs whose clock branch ran 850 um
over the bank row in the old tree; at the slow corner none did. With
``SETUP_SLACK_MARGIN`` at 0.2 ns the worst estimate (+0.156 ns) came out at
+0.193 ns. Both margins stay as they are for the planned tree, whose clock
wires no longer cross the banks, and are to be measured again on its
extracted database.

Second routed database: ``base`` with fitted wire parasitics
============================================================

Run ``base`` of commits 9be2cd8 to e607856 and 4aae3df (the flow from
synthesis on 8 threads): ``flow/layer_rc.tcl`` in every stage, ``rst_n``
timed on ``clk`` for the repair, setup margin 0.2 ns, slew and capacitance
margins of 30%, antenna margins of 30 and 10, the clock-tree hold repair
without the output port. The machine also ran other sign-off runs and CI
beside it, so its times are long.

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool's figures
   * - placement repair
     - ``Inserted 1005 buffers in 127 nets`` (32 slew, 49 fanout and 50
       capacitance violations)
   * - clock tree and repair
     - ``Inserted 2032 hold buffers``; the repair stopped on
       ``u_clock_control.u_div2_reset.stage_1`` and
       ``u_output_formatter.out_data[15]`` at -3.0 ns
   * - global route and repair
     - ``Found 232 slew violations``, ``Found 170 capacitance violations``,
       ``Inserted 370 buffers in 302 nets``; ``Inserted 553 hold buffers``;
       5 delay cells by ``flow/global_route.tcl``; no overflow on any layer
   * - detailed route
     - 12,038 violations in the first pass, 0 at the end; 2,584,622 um of
       wire, 270,447 vias; 57 min
   * - antenna repair after routing
     - 31, 6, 3, 2 and 2 nets over the rule in five rounds, 184 diodes;
       178 min
   * - final database
     - ``Design area 2037624 um^2 57% utilization``; 2,584 delay cells
       (``sg13g2_dlygate4sd3_1``) in the netlist
   * - seal ring and fill
     - 9.5 minutes with each fill layer in a process of its own

The global router's repair found four times the slew and capacitance
violations of the first run and fixed them: with the fitted parasitics the
estimate sees the long nets' load.

The spine's congestion map from global routing is
doc/images/congestion_spine.png: the channel between the bank columns reaches
80 to 90% of its tracks in places and overflows nowhere (finding R9).

Sign-off checks run on it
-------------------------

``signoff run signoff/pteropod_fes.toml --only
structure,placement,antenna,parasitics,equiv,corners,crossings,grid,macros,exceptions,clocks,constrained,sdc,slack,electrical,power,ir,size,gatesim``:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   FAIL  antenna      0 of 1 items passed
         fail nets: 2 nets break an antenna rule: net12447 on Metal2 at hold13622/A (ratio 469.35, at most 200.00), net10292 on Metal2 at hold12452/A (ratio 1212.23, at most 200.00)
   PASS  placement    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   FAIL  slack        66 of 84 items passed
         fail recovery/func/slow_1p08V_125C: -6.2809 ns (at least 0), rst_n to u_spi_slave.shift_register[40]$_DFFE_PN0P_/RESET_B; 80 of 4905 endpoints miss
         fail setup/func/slow_1p08V_125C: -3.6296 ns (at least 0), rst_n to _39179_/B; 1 of 11460 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.18508 ns (at least 0), u_output_formatter.hold_data[0]$_DFFE_PN0P_/Q to u_output_formatter.out_data[0]$_DFF_PN0_/D; 4 of 11295 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.23375 ns (at least 0), u_output_formatter.hold_data[0]$_DFFE_PN0P_/Q to u_output_formatter.out_data[0]$_DFF_PN0_/D; 7 of 11295 endpoints miss
         fail removal/func/fast_1p32V_m40C: -0.037017 ns (at least 0), u_spi_regs.soft_reset$_DFFE_PN0P_/Q to u_clock_control.u_div2_reset.stage_2$_DFF_PN0_/RESET_B; 2 of 4819 endpoints miss
         (mbist: the same five; shift and capture, slow corner:)
         hold: -0.3515 ns, adc_data_a[4] to u_lane_b.part_high[49]$_DFF_PN0_/SCD, a scan chain's head, 5 endpoints
         recovery: -0.0712 ns, rst_n to u_clock_control.out_clock$_DFF_PN0_/RESET_B, behind the delay chain
   PASS  corners      18 of 18 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       34 of 38 items passed
         fail slew/func/typ_1p20V_25C: 359.56 ps (at most 150), u_aperture_memory.g_bank[2].u_bank.read_data[42]$_DFF_PN0_/CLK; 5 of 4905 pins over
   PASS  constrained  33 of 33 items passed
   PASS  sdc          44 of 44 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   figures: placed_cells=39607 cell_area_um2=6.8534e+05 power_mw=106.92 ir_drop_pct=0.947 ir_drop_mv=11.368 setup_slack_ns=-6.2809 hold_slack_ns=-0.35149

``scripts/power_bist.sh`` on this database (the ``bist`` run from 356.6 to
532.5 us): ``PASS power``, ``PASS ir``, ``power_mw=73.8`` (macro_power_mw
15.39, pad_power_mw 7.59), ``ir_drop_pct=0.78``, against 106.9 mW for the
workload (finding R10).

The final netlist passes every testbench run from four starts, memory BIST
on all 11 macros included. With the rows of signoff/pending, ``signoff run
--only antenna,slack,clocks`` reads antenna and clocks as OPEN.

Slew and capacitance now pass at every corner, and setup passes on every
register path: the only setup miss starts at ``rst_n``.

The project's own checks on the final database:

.. code-block:: text

   check_spares: PASS 73 complete clusters (0 incomplete), farthest core point 186.9 um from a cluster near (2245, 1578) um, limit 200 um
   check_decap: PASS 0 gaps of 4 sites or more without decap (largest free gap 3 sites); 98744 decap cells, 1213021 um2
   check_utilization: PASS starting utilization 50.9% (limit 52%): cells 463797 um2, macros 1352287 um2, core 1889.3 x 1890.0 um
   check_utilization: utilization of 6_final.odb 57.1%: cells 685337 um2, macros 1352287 um2
   check_scan: 8 chains of 614 613 613 613 613 613 613 613 registers, every register on a chain
   check_clock_tree: FAIL clk: 4496 sinks, insertion 2.508 to 3.330 ns (limit 3.5), skew 0.821 ns (limit 0.6)
     earliest u_calibration.u_accumulator.read_data[6]$_DFF_PN0_/CLK, latest u_aperture_memory.g_bank[2].u_bank.read_data[30]$_DFF_PN0_/CLK
   check_clock_tree: PASS adc_clk: 246 sinks, insertion 1.461 to 1.626 ns (limit 3.5), skew 0.165 ns (limit 0.6)
   check_clock_tree: PASS spi_sck: 154 sinks, insertion 1.867 to 1.886 ns (limit 3.5), skew 0.019 ns (limit 0.6)
   check_clock_tree: PASS clk_div2: 20 sinks, insertion 0.700 to 0.792 ns (limit 3.5), skew 0.092 ns (limit 0.6)
   SCAN SHIFT PASS (scripts/scan_shift_sim.py on 6_final.v, eight chains, chain 5 starting on the falling edge)

Every one of the 22 memory clock pins passes against its read-data registers
(the check's own lines are in its log). The clock figures use the slow
corner's extracted parasitics of the hand-off views. The latest ``clk`` sinks and the five clock pins over the slew limit
are bank 2's read-data registers: the tree net ``clknet_7_47_0_clk_core_regs``
reaches them 870 um from its ``sg13g2_buf_16`` with no buffer between; why
the tree was built so was not traced in this session. The clock tree of the
4ac1a88 placement read 0.346 ns of skew with estimated wires
(runs/clock_tree.rst).

``signoff run --only lvs`` on its sealed and filled GDS:

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 1928 s

Not run on this database in this session: the drc, routing, rtl,
function and project checks of the whole sign-off (``make signoff``), for
want of time; the drc deck alone took 100 minutes on the first database. The
fill that this GDS carries has not been through the deck; on the first
database the same scripts, before the last two changes, gave only density
and grid markers, which those changes address (runs/first_signoff.rst).

Diagnosis
---------

``rst_n``. Eleven delay cells stand in a chain on the ``rst_n`` trunk, after
its pad buffer (``hold12453`` to ``hold12470``), and add 10 ns: every
register that ``rst_n`` clears directly, and the SPI registers behind it,
now miss the 8 ns bound of the functional constraint, by up to 6.3 ns. The
chain comes from the hold repair, which the flow's constraint let act on
``rst_n`` (commit e607856) for the removal misses of the test modes. Which
endpoint drove it was not traced in this session. The likely one is the
``clk_div2`` domain: in a fast-only session on the first database, ``rst_n``
removal at the ``clk_div2`` reset synchronizer and ``out_valid`` read -0.17
and -0.08 ns, and a two-corner session gives that domain the slow corner's
latency, so the repair sees larger misses than sign-off does and meets them
on the shared trunk.

``out_data`` hold. The output formatter's ``hold_data`` to ``out_data`` paths
in the ``clk_div2`` domain miss hold by up to 0.23 ns. The clock-tree repair
stopped on the same registers with a wrong fast-corner latency, so its
figures hid the real ones.

Antennas. Both nets end at delay cells that the hold repair added after
the diodes had been placed, on long Metal2 runs; five rounds of repair
found no place that fixed them.

Hold cells (finding R7). 2,584 delay cells: 2,032 from the clock-tree
repair, 553 from the repair after global routing, 5 from the project's own
step. The clock-tree repair worked on misses of the ``clk_div2`` domain
that a two-corner session misstates, so most of them are not needed; the
first database, built the same way, passed hold at the SRAM inputs except
the BIST address of two banks at the fast corner (-0.14 ns).

Next
----

- The trunk's delay chain comes out and the three real removal misses get
  delay cells at their own pins, by the project's ECO stage
  (``flow/eco.tcl``) on this database, timed one corner a session; the flow
  constraint then leaves ``rst_n`` to the ECO.
- The clock-tree hold repair runs one corner a session, or leaves the
  ``clk_div2`` domain to the ECO, which removes the unneeded delay cells.
- The two antenna nets get a jumper or a diode at the delay cell, in the
  same ECO.
- The whole ``make signoff`` on the result.

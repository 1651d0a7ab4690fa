# Edit list of the ECO on the routed database of variant base (commit 848a2c9), sourced by
# flow/eco.tcl with the procedures of flow/eco_edits.tcl. Each edit answers a miss of the sign-off
# run on that database (runs/base_signoff.rst); the figures are the sign-off command's and those of
# scripts/eco_forecast.tcl, one corner a session.

# 1. Hold repair at global route put eleven delay cells in a chain on the rst_n trunk, for removal
# misses that its two-corner session gave the divided clock: recovery -6.28 ns at the slow corner
# (80 endpoints), setup -3.63 ns at _39179_/B. Timed one corner at a time, no register needs them.
eco::remove_delay_cells {hold12467 hold12462 hold12468 hold12457 hold12469 hold12463 hold12470
  hold12453 hold12464 hold12458 hold12465}

# 2. Without that chain, removal of the clk reset synchronizer from rst_n misses in shift and
# capture by 0.96 ns at the slow corner and 0.27 ns at the typical one (forecast); its recovery then
# has 6 ns to spare.
eco::delay_pins {u_clock_control.u_core_reset.stage_1$_DFF_PN0_/RESET_B
  u_clock_control.u_core_reset.stage_2$_DFF_PN0_/RESET_B} {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}

# 3. Removal of the clk_div2 reset synchronizer, from soft reset and from rst_n: -0.037 ns at the
# fast corner; recovery has 6.7 ns to spare.
eco::delay_pins {u_clock_control.u_div2_reset.stage_1$_DFF_PN0_/RESET_B
  u_clock_control.u_div2_reset.stage_2$_DFF_PN0_/RESET_B} sg13g2_dlygate4sd3_1

# 4. Hold from clk into the output formatter's clk_div2 registers, up to -0.243 ns at the typical
# corner, where setup has 7 ns to spare; out_data[15]'s scan input misses by 0.01 ns at the fast
# corner once its clock comes through the buffer of item 6 (forecast).
foreach {pin cells} {
  u_output_formatter.out_data[0]$_DFF_PN0_/D {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  u_output_formatter.out_valid$_DFF_PN0_/SCD {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  u_output_formatter.out_data[6]$_DFF_PN0_/SCD {sg13g2_dlygate4sd3_1}
  u_output_formatter.out_data[3]$_DFF_PN0_/D {sg13g2_dlygate4sd3_1}
  u_output_formatter.out_data[2]$_DFF_PN0_/D {sg13g2_dlygate4sd3_1}
  u_output_formatter.out_data[1]$_DFF_PN0_/SCD {sg13g2_dlygate4sd3_1}
  u_output_formatter.out_data[1]$_DFF_PN0_/D {sg13g2_dlygate4sd3_1}
  u_output_formatter.out_data[15]$_DFF_PN0_/SCD {sg13g2_dlygate4sd1_1}
} {
  eco::delay_pins [list $pin] $cells
}

# 5. Scan chain heads, from adc_data_a in shift and capture: hold up to -0.351 ns at the slow
# corner. The same pins have 0.68 to 1.05 ns of setup in func and mbist, so each gets the
# smallest delay that covers its miss.
foreach {pin cells} {
  u_lane_b.part_high[49]$_DFF_PN0_/SCD sg13g2_dlygate4sd2_1
  u_lane_b.part_high[32]$_DFF_PN0_/SCD sg13g2_dlygate4sd1_1
  u_aperture_memory.g_bank[2].u_bank.write_data_q[0]$_DFF_PN0_/SCD sg13g2_dlygate4sd1_1
  u_lane_b.taps[6]$_DFFE_PN0P_/SCD sg13g2_dlygate4sd1_1
  u_aperture_memory.g_bank[4].u_bank.read_data[0]$_DFF_PN0_/SCD sg13g2_dlygate4sd1_1
} {
  eco::delay_pins [list $pin] $cells
}

# 6. Clock slew at register clock pins, limit 150 ps at the typical corner. Four tree nets run from
# a branch buffer, beside the dummy load that the tree builder left with it, to loads 400 to 1,100 um
# away: bank 2's read data register (360 ps), the output formatter's out_data[9..15] registers on
# clk_div2 (160 ps), fifo_sample[55] (223 ps) and bank 6's read_data[31] (180 ps). A buffer half
# way takes the far loads of each.
eco::buffer_loads clknet_7_47_0_clk_core_regs sg13g2_buf_16 970 1590 {
  {u_aperture_memory.g_bank[2].u_bank.read_data[42]$_DFF_PN0_/CLK}
  clkbuf_leaf_133_clk_core_regs/A clkbuf_leaf_134_clk_core_regs/A clkbuf_leaf_135_clk_core_regs/A
}
eco::buffer_loads clknet_2_3_0_div2_clock sg13g2_buf_16 2190 1600 {
  {u_output_formatter.out_data[9]$_DFF_PN0_/CLK} {u_output_formatter.out_data[11]$_DFF_PN0_/CLK}
  {u_output_formatter.out_data[12]$_DFF_PN0_/CLK} {u_output_formatter.out_data[13]$_DFF_PN0_/CLK}
  {u_output_formatter.out_data[15]$_DFF_PN0_/CLK}
}
eco::buffer_loads clknet_7_112_0_clk_core_regs sg13g2_buf_16 1840 1230 {
  {u_output_formatter.fifo_sample[55]$_DFFE_PN0P_/CLK}
  clkbuf_leaf_305_clk_core_regs/A clkbuf_leaf_306_clk_core_regs/A clkbuf_leaf_307_clk_core_regs/A
  clkbuf_leaf_311_clk_core_regs/A
}
eco::buffer_loads clknet_7_33_0_clk_core_regs sg13g2_buf_16 760 1330 {
  {u_aperture_memory.g_bank[6].u_bank.read_data[31]$_DFF_PN0_/CLK}
  clkbuf_leaf_80_clk_core_regs/A clkbuf_leaf_89_clk_core_regs/A clkbuf_leaf_90_clk_core_regs/A
  clkbuf_leaf_108_clk_core_regs/A
}

# 7. The buffer brings bank 2's write data registers on those leaves some 30 ps earlier, and the
# memory's data input hold then misses by up to 0.02 ns at the fast corner (forecast). Bank 2's
# inputs within 0.02 ns of a miss at the fast corner get a short delay, as finding R7 plans for the
# memories' inputs: their setup has 6.6 ns or more to spare at the slow corner.
foreach pin {A_DIN[18] A_DIN[23] A_DIN[24] A_DIN[25] A_DIN[26] A_DIN[27] A_DIN[28] A_DIN[29]
  A_DIN[36] A_DIN[37] A_DIN[38] A_DIN[39] A_DIN[40] A_DIN[41] A_DIN[42] A_DIN[43] A_DIN[44]
  A_MEN A_REN A_WEN} {
  eco::delay_pins [list u_aperture_memory.g_bank\[2\].u_bank.u_macro/$pin] sg13g2_dlygate4sd1_1
}

# 8. Antenna: Metal2 of net12447 and net10292 into two delay cells breaks the ratio (469 and 1212
# against 200); the diodes that repair put on those nets lie 200 to 300 um away. A diode beside
# each gate, and both nets routed again.
eco::diode_at hold13622/A
eco::diode_at hold12452/A

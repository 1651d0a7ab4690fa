# Edit list of the second ECO round, on the database of variant base_eco (runs/eco_base.rst),
# sourced by flow/eco.tcl with the procedures of flow/eco_edits.tcl. Figures are those of the
# sign-off command on base_eco and of scripts/eco_forecast.tcl, one corner a session, with the
# parasitics that sign-off extracted from base_eco.

# 1. Bank 2's data inputs 36 to 43 miss hold by up to 0.025 ns at the fast corner, behind the short
# delay cell of the first round (0.084 ns at that corner); their setup has 6.6 ns to spare.
foreach bit {36 37 38 39 40 41 42 43} {
  eco::delay_pins [list u_aperture_memory.g_bank\[2\].u_bank.u_macro/A_DIN\[$bit\]] sg13g2_dlygate4sd1_1
}

# 2. The scan chain head g_bank[4].read_data[0] misses hold by 0.077 ns at the slow corner in shift
# and capture; its setup in func has 0.62 ns at the slow corner, and a short delay cell takes 0.35.
eco::delay_pins {u_aperture_memory.g_bank[4].u_bank.read_data[0]$_DFF_PN0_/SCD} sg13g2_dlygate4sd1_1

# 3. Inputs left within 0.02 ns of a miss in the forecast of items 1 and 2, which read the first
# round's misses 0.03 to 0.1 ns better than sign-off did after routing: bank 2's A_DIN[44] and bank 0's
# write_data_q[37] scan input at the fast corner (setup 7.1 and 7.5 ns to spare), and the scan head
# part_high[32] at the slow corner in shift (setup 0.78 ns in func).
eco::delay_pins {u_aperture_memory.g_bank[2].u_bank.u_macro/A_DIN[44]} sg13g2_dlygate4sd1_1
eco::delay_pins {u_aperture_memory.g_bank[0].u_bank.write_data_q[37]$_DFF_PN0_/SCD} sg13g2_dlygate4sd1_1
eco::delay_pins {u_lane_b.part_high[32]$_DFF_PN0_/SCD} sg13g2_dlygate4sd1_1

# 4. Antennas: the Metal2 piece on each of two delay cells' inputs is 958 and 609 times the gate's
# area (limit 200), and the diodes on those nets lie on other pieces. A large buffer in front of each
# gate takes the piece on its own input, whose gate area is 13 times as large (1.45 against
# 0.109 um2).
eco::delay_pins {hold12452/A} sg13g2_buf_16
eco::delay_pins {eco_delay_715390/A} sg13g2_buf_16

# ORFS reads a copy of this file from its results folder, so the shared files are then found beside SDC_FILE
set constraints [file dirname [info script]]
if {![file exists $constraints/clocks.sdc]} {
  set constraints [file dirname $::env(SDC_FILE)]
}

source $constraints/clocks.sdc
source $constraints/environment.sdc
source $constraints/interfaces.sdc

# test inputs
# test_mode and scan_enable are left free, so that the flow also times the test clocking and the shift
# paths and repairs their hold. Both are static, and the sign-off modes hold them by case analysis.
set_false_path -from [get_ports {test_mode scan_enable}]

# In test mode the SPI and output registers run on clk and their ports carry scan data. These paths are
# timed against the tester clock in the shift and capture modes.
set_false_path -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports {spi_miso out_valid out_aperture out_data*}]

# scan inputs
# In shift the chain heads take adc_data_a[7:0] on clk, with the tester's 1.0 ns minimum input delay.
# The functional constraint times these pins on adc_clk only, so their hold on clk is added here for
# the repair; the shift and capture modes time them in full.
set_input_delay -clock clk -min 1.0 -add_delay [get_ports {adc_data_a[0] adc_data_a[1] adc_data_a[2] adc_data_a[3] adc_data_a[4] adc_data_a[5] adc_data_a[6] adc_data_a[7]}]

# chip reset in test mode
# The shift and capture modes time rst_n against the tester clock with the same 1.0 ns minimum
# input delay, and its removal at the reset synchronizers' flops, which rst_n clears directly, was
# the one miss there. The functional constraint takes rst_n out of hold, so that is undone here for
# the repair.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay -clock clk -min 1.0 -add_delay [get_ports rst_n]
# The divided clock exists in the functional mode only, where rst_n is out of hold, so its removal
# against clk_div2 is no check of any mode. Repaired, it put 11 delay cells on the rst_n trunk that
# cost 6.28 ns of recovery.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk_div2]

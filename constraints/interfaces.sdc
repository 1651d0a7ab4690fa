# Every port is a pad, so its delay counts from the clock's edge at the clock pad, as the board sees it,
# and not from the mean arrival at the registers.

# adc port
set adc_inputs [get_ports {adc_frame adc_data_a* adc_data_b*}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# output port, timed from the forwarded clock at its pad
set output_port [get_ports {out_valid out_aperture out_data*}]
set_output_delay -clock out_clk -max 7.5 $output_port
set_output_delay -clock out_clk -min -1.0 $output_port

# catheter selects
set_output_delay -clock clk -max 14.0 [get_ports cath_sel*]
set_output_delay -clock clk -min 0.0 [get_ports cath_sel*]

# The catheter latches the selects on its own strobe, four clk cycles after they change. The testbench
# asserts that cath_sel holds for at least four clk cycles after every change.
set_multicycle_path -setup 4 -to [get_ports cath_sel*]
set_multicycle_path -hold 3 -to [get_ports cath_sel*]

# spi port
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# chip reset
# rst_n is asynchronous. It clears every domain at once and is released by each domain's reset
# synchronizer, and the SPI registers by the stopped spi_sck, so it is bounded rather than timed.
# The registers that drive or form the table macros' inputs take the domain reset as a synchronous
# clear, so its assertion reaches those pins only at a clk edge. The bound covers their D pins too.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# The ADC fifo's Gray pointer and the frame toggle cross through synchronizers, and the fifo words are
# read only once the synchronized pointer shows them. Bound them to one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]

# The soft reset enters the ADC domain only through that domain's reset synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# The SPI command and write toggles cross through synchronizers, and the words they announce are held
# until the next transaction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# The read data is written once per read command, after the command's synchronized toggle, and the
# shift register loads it at the 24th SPI edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# scan heads
# The pins exist once scan is inserted.
set scan_data_pins [get_pins -quiet */SCD]
if { [llength $scan_data_pins] > 0 } {
  # The chain heads take adc_data_a[7:0] on their scan data pins, which scan_enable selects in the
  # shift mode only, so in the modes that source this file these inputs cross to clk nowhere. Their
  # bound counts to the heads' own clock, which leaves room for the hold delay that shift needs there.
  # It is set from adc_clk, the clock of the ports' input delay, and not from the ports: a bound from
  # a port makes that port an asynchronous input, and adc_data_a is synchronous to adc_clk.
  set_max_delay 8.0 -from [get_clocks adc_clk] -to $scan_data_pins
}

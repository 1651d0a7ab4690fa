# pteropod_fes: the chip top, one flat level with its pad ring
kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; this ceiling is twice that, since synthesis settings alone move the count by half
cells = 62000

[limits]
# 2% static drop at 1.25 times the peak workload's power is 1.6% at the simulated power
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# a crossing or asynchronous input is bounded by one core period, less margin
max_delay_ns = 8.0

# clocks: functional and memory BIST at 120 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.333

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist"]
period_ns = 50.0

[[timing.clock]]
name = ["clk_div2", "out_clk"]
modes = ["func", "mbist"]
period_ns = 16.667

# clocks: scan shift and capture on the tester clock at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# ADC port against its forwarded clock
[[timing.port]]
name = ["adc_*"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]

# output port against out_clk, 10 pF board load
[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
load_ff = 10000.0

# catheter selects over four core cycles, latched on the catheter's own strobe
[[timing.port]]
name = ["cath_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 14.0]
load_ff = 10000.0

# SPI slave at up to 20 MHz
[[timing.port]]
name = ["spi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 18.0]
load_ff = 10000.0

# scan shift and capture: every port against the tester clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]
load_ff = 10000.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# throughput: one aperture of 8,192 samples drains in 16,384 core cycles
[[goal]]
figure = "bench_max_drain_cycles"
max = 16384

# frame marker to the next firing's catheter select
[[goal]]
figure = "bench_max_select_latency_cycles"
max = 8

# outline at RTL freeze: a square core at 52% starting utilization of the frozen netlist (463,797 um2
# of cells without synthesis buffers, 1,352,287 um2 of macros), 1,868.8 um on the site and row grid,
# with seal ring, pad and core ring of 360 um a side, gives a die of 2,594 um square
[[goal]]
figure = "die_area_um2"
max = 6728836

include = "signoff/pteropod_fes.limits.toml"
design = "design.json"

# a flat chip of some 50,000 cells, 11 macros and its pad ring
patience = 4

# the ECO variant of the flow's results (ORFS, WORK_HOME = build/flow; flow/eco.mk); the GDS is the
# sealed and filled one. CI runs the crossings check on the placed database of the plain variant
# (-D results=... -D database=3_place).
[vars]
results = "build/flow/results/ihp-sg13g2/pteropod_fes/chip_eco"
database = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$database.odb"
gds = "$results/pteropod_fes.gds"

# the kit's corners, with the pad ring's Liberty at the same core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# output pads into the board
[[timing.macro_pin]]
name = [
  "u_pad_out_clk.u_cell/pad",
  "u_pad_out_valid.u_cell/pad",
  "u_pad_out_aperture.u_cell/pad",
  "g_pad_out_data*.u_pad.u_cell/pad",
  "g_pad_cath_sel*.u_pad.u_cell/pad",
  "u_pad_spi_miso.u_cell/pad",
]
reason = "the board's 10 pF lies beyond the output pad's own Liberty capacitance and slew limits, inside its tables"

# clock domain crossings and the chip reset
# The SPI registers are cleared by rst_n directly and released with spi_sck stopped. This entry comes
# first, so that it takes those crossings from the reset entry below.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_slave.*"]
modes = ["func", "mbist"]
reason = "spi_sck is stopped while rst_n rises, and the first transaction starts at least 100 ns later"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_spi_regs.soft_reset"]
modes = ["func", "mbist"]
reason = "chip reset and soft reset, released in each clock domain by its reset synchronizer; the registers that drive or form the table macros' inputs take the assertion as a synchronous clear at a clk edge (address and data have no reset), within the 8 ns bound on rst_n of the functional constraints, so the macro pins change only at clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.write_gray", "u_adc_capture.write_pointer[3]", "u_adc_capture.frame_toggle", "u_spi_slave.command_toggle", "u_spi_slave.write_toggle"]
reason = "the ADC fifo's Gray write pointer (its top bit is the binary pointer's), the frame toggle and the SPI command and write toggles, bit by bit through two registers"

[[crossing]]
scheme = "qualified"
from = ["u_adc_capture.fifo_word", "u_spi_slave.command", "u_spi_slave.write_data"]
reason = "a fifo word is read once the synchronized write pointer shows it; the SPI command and write data are held and taken on a change of their synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_spi_regs.spi_read_data"]
to = ["u_spi_slave.shift_register", "u_spi_slave.spi_miso"]
reason = "the read data is written once per read command, after the command's synchronized toggle, and loaded at the 24th spi_sck edge, eight SPI periods after the command"

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
stage = "layout"
reason = "the scan flops and chains are added after synthesis; test_mode, an input of the RTL, selects the chain ends onto the output pads"

# the peak workload: a receive window on both lanes, calibration on, the previous aperture draining
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# The grid is fed only at the core supply pads. Each pad drives the pad ring's supply rail, which is
# inside the pad cells, and the core ring's straps join that rail every 110 um or so: the sources
# are the strap ends on either side of each pad, where the database's wiring begins (read from the
# routed database by make feed-points; the rail's own resistance, about 0.1 ohm to each strap, is
# left out).
sources.VDD = [["TopMetal2", 281.0, 1222.0], ["TopMetal2", 281.0, 1439.0], ["TopMetal2", 1361.0, 2313.0], ["TopMetal2", 1531.0, 2313.0], ["TopMetal2", 2313.0, 1277.0], ["TopMetal2", 2313.0, 1446.0], ["TopMetal2", 1104.5, 281.0], ["TopMetal2", 1267.5, 281.0]]
sources.VSS = [["TopMetal2", 301.0, 1185.7], ["TopMetal2", 301.0, 1248.7], ["TopMetal2", 1456.0, 2293.0], ["TopMetal2", 1557.7, 2293.0], ["TopMetal2", 2293.0, 1133.7], ["TopMetal2", 2293.0, 1218.7], ["TopMetal2", 1316.7, 301.0], ["TopMetal2", 1384.7, 301.0]]

# a fault in one bank's data path must show in memory BIST's result
[[fault]]
patch = "tests/faults/bank3_bist_data.patch"
fails = "bench:run/test=bist,then=run_in_bist"

# release 1.2: power and area recovered by clock gating, setup margin kept
[[goal]]
figure = "power_mw"
max = 95.0

[[goal]]
figure = "cell_area_um2"
max = 660000

[[goal]]
figure = "setup_slack_ns"
min = 0.136

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_release_spliced.odb
set block [ord::get_db_block]

# Antennas are mended by the router's layer changes only: a diode would be a new cell.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/release_eco_antennas.log]
utl::metric_integer "release_eco__antenna__violating__nets" $antennas
if { $antennas > 0 } {
  error "release_eco: $antennas nets over the antenna ratio"
}
if { ![design_is_routed] } {
  error "release_eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

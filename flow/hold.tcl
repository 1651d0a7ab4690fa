# Hold repair with one corner loaded, as sign-off times it. With both corners in one session a
# divided or forwarded clock takes the slow corner's latency up to its divider at the fast corner
# too, and the repair then fixed misses that sign-off does not see (2,611 delay cells on base,
# 11 of them on the rst_n trunk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_INPUT).odb 3_place.sdc

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

set corner $::env(CORNERS)
puts "hold: $corner corner, before repair"
report_worst_slack -min
report_worst_slack -max

set before [llength [get_cells -quiet hold*]]
repair_timing_helper -hold
if { $corner == "slow" } {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file dirname [info script]]/../scripts/delay_cells.tcl
set after [llength [get_cells -quiet hold*]]
puts "hold: $corner corner, [expr {$after - $before}] delay cells added, $after in the design ($places)"
utl::metric_int "cts__design__instance__count__hold_buffer_$corner" $after
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).sdc

# The routed database is saved before any repair, so that a failed repair does not cost the route.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Antenna repair after detailed routing
# Decap fills every gap of four sites or more, so the diodes go where the plain fill cells stood:
# those are taken out first, and the fill step puts them back into what is left.
set block [ord::get_db_block]
set fill_removed 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "antenna: $fill_removed plain fill cells taken out"

set round 0
while { [check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  # with margin, so that the rerouted nets do not break the rule again in the next round
  repair_antennas -ratio_margin 10
  check_placement
  detailed_route {*}$::all_args
  incr round
}
set diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
    incr diodes
  }
}
utl::metric_int "antenna_diodes_count" $diodes
puts "antenna: $round repair rounds, $diodes diodes in the design"

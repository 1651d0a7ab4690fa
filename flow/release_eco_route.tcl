# The changed nets of flow/release_eco.tcl, routed in a scratch database read from its DEF. Every
# other routed net is held as special wiring, so that the router neither moves nor crosses it, and
# the route guides are drawn by eco_guides. The router rewrites every net's wiring when it saves,
# so only the changed nets' wiring is taken from here (flow/release_eco_splice.py).
source [file join [file dirname [file normalize [info script]]] route_markers.tcl]
source [file join [file dirname [file normalize [info script]]] release_eco_query.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_release_patched.def
set block [ord::get_db_block]
file delete -force $::env(REPORTS_DIR)/release_eco_drc.rpt

set changed {}
set file [open $::env(RESULTS_DIR)/6_0_release_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  lappend changed [$block findNet $name]
}
close $file

set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" || [lsearch -exact $changed $net] >= 0 } {
    continue
  }
  eco_hold_net $net
  dict set held [$net getName] $net
}
set patches [eco_hold_patches $::env(RESULTS_DIR)/6_0_release_patched.def $held]
puts "release_eco: [dict size $held] nets held, with $patches patches"

# routing between ECO_BOTTOM_LAYER and ECO_TOP_LAYER, guides from Metal1 up to the top one
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set tech [ord::get_db_tech]
set guide_layers {}
for { set level 1 } { $level <= [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel] } { incr level } {
  lappend guide_layers [[$tech findRoutingLayer $level] getName]
}
eco_guides $changed $::env(ECO_GUIDE_MARGIN) $guide_layers
detailed_route -output_drc $::env(REPORTS_DIR)/release_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
route_markers_none $::env(REPORTS_DIR)/release_eco_drc.rpt release_eco
foreach net $changed {
  if { [$net getWire] == "NULL" } {
    error "release_eco: [$net getName] was not routed"
  }
}
write_def $::env(RESULTS_DIR)/6_0_release_routed.def

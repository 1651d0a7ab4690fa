utl::set_metrics_stage "release_eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [file normalize [info script]]] route_markers.tcl]
source [file join [file dirname [file normalize [info script]]] release_eco_query.tcl]
file delete -force $::env(REPORTS_DIR)/release_eco_drc.rpt

# the register, the BIST state and the spare cluster
set register [eco_register $::env(ECO_REGISTER)]
set next_net [[$register findITerm D] getNet]
lassign [eco_busy_nets $::env(ECO_STATE_REGISTERS) $::env(ECO_STATE_IDLE)] idle_nets busy_nets
lassign [eco_choose $register $idle_nets $busy_nets] cluster mux state_net state_is_idle

# wiring
# The spare MUX2 holds run clear while BIST runs: X = D when idle, else its tied input (low).
set held_net [odb::dbNet_create $block $::env(ECO_NEW_NET)]
if { $state_is_idle } {
  set data_pin A1
} else {
  set data_pin A0
}
set data_tie [[$mux findITerm $data_pin] getNet]
set select_tie [[$mux findITerm S] getNet]

# Spare cells and their tie nets are dont_touch, which also stops an edit of their pins.
set touched [list $mux $register $next_net $state_net $data_tie $select_tie]
foreach object $touched {
  $object setDoNotTouch 0
}
[$mux findITerm $data_pin] disconnect
[$mux findITerm $data_pin] connect $next_net
[$mux findITerm S] disconnect
[$mux findITerm S] connect $state_net
[$register findITerm D] disconnect
[$register findITerm D] connect $held_net
[$mux findITerm X] connect $held_net
foreach object [list $mux $data_tie $select_tie] {
  $object setDoNotTouch 1
}
set changed [list $next_net $held_net $state_net]
foreach tie [list $data_tie $select_tie] {
  if { [lsearch -exact $changed $tie] < 0 } {
    lappend changed $tie
  }
}
set file [open $::env(REPORTS_DIR)/release_eco_edits.txt w]
puts $file "register [$register getName] D from [$next_net getName] to [$held_net getName]"
puts $file "spare [$mux getName] ([[$mux getMaster] getName]) of cluster $cluster:\
  $data_pin [$next_net getName], S [$state_net getName] ([expr {$state_is_idle ? "idle" : "busy"}]),\
  X [$held_net getName]"
foreach net $changed {
  puts $file "rerouted [$net getName]"
}
close $file
puts "release_eco: [$mux getName] on [$state_net getName] between [$next_net getName] and\
  [$register getName]/D; [llength $changed] nets to route"

# Every other routed net is held as special wiring while the changed nets are routed, so that
# the router neither moves nor crosses it. Its own wiring stays in the database throughout; its
# route guides are dropped, since the router checks every net's guides against the ECO's layers.
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" || [lsearch -exact $changed $net] >= 0 } {
    continue
  }
  eco_hold_net $net
  $net clearGuides
  lappend held $net
}
foreach net $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set before [eco_wiring_digest $held]
puts "release_eco: [llength $held] nets held"

# routing of the changed nets, between ECO_BOTTOM_LAYER and ECO_TOP_LAYER
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set tech [ord::get_db_tech]
set guide_layers {}
for { set level 1 } { $level <= [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel] } { incr level } {
  lappend guide_layers [[$tech findRoutingLayer $level] getName]
}
eco_guides $changed $::env(ECO_GUIDE_MARGIN) $guide_layers
if { [info exists ::env(ECO_SAVE_HELD)] } {
  write_db $::env(ECO_SAVE_HELD)
}
detailed_route -output_drc $::env(REPORTS_DIR)/release_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
route_markers_none $::env(REPORTS_DIR)/release_eco_drc.rpt release_eco

# held nets back to their own wiring
foreach net $held {
  eco_release_net $net
}
if { [eco_wiring_digest $held] != $before } {
  error "release_eco: the wiring of a held net changed"
}
foreach net $changed {
  if { [$net getWire] == "NULL" } {
    error "release_eco: [$net getName] was not routed"
  }
}

# Antennas are mended by the router's layer changes only: a diode would be a new cell.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/release_eco_antennas.log]
utl::metric_integer "release_eco__antenna__violating__nets" $antennas
if { $antennas > 0 } {
  error "release_eco: $antennas nets over the antenna ratio"
}
if { ![design_is_routed] } {
  error "release_eco: the design has unrouted nets"
}
utl::metric_integer "release_eco__net__count__rerouted" [llength $changed]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

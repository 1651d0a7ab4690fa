source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [file normalize [info script]]] release_eco_query.tcl]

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
set touched {}
foreach object [list $mux $register $next_net $state_net $data_tie $select_tie] {
  lappend touched $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}
[$mux findITerm $data_pin] disconnect
[$mux findITerm $data_pin] connect $next_net
[$mux findITerm S] disconnect
[$mux findITerm S] connect $state_net
[$register findITerm D] disconnect
[$register findITerm D] connect $held_net
[$mux findITerm X] connect $held_net
foreach {object flag} $touched {
  $object setDoNotTouch $flag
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

# The changed nets lose their wiring here and are routed in a scratch session of their own
# (flow/release_eco_route.tcl), from this database's DEF.
foreach net $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $::env(RESULTS_DIR)/6_0_release_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file
write_db $::env(RESULTS_DIR)/6_0_release_patched.odb
write_def $::env(RESULTS_DIR)/6_0_release_patched.def

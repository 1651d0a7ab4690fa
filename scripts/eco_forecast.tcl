# Timing forecast of an ECO edit list, one corner and one mode a session, as the sign-off times
# them: the routed database with its extracted parasitics (SPEF), the edits of flow/eco_edits.tcl
# applied in memory, and the nets that they change estimated from their Steiner trees.
# Environment: CORNER (slow, typ or fast), MODE (func, mbist, shift or capture), ODB, SPEF, EDITS
# (an edit list, or empty for none), FLOW_HOME, PDK_ROOT. Prints the endpoints within 0.1 ns of
# a miss, and clock pins over 150 ps.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corner $::env(CORNER)
switch $corner {
  slow { set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io/sg13g2_io_slow_1p08V_3p0V_125C.lib]
         set sram slow_1p08V_125C }
  typ  { set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $io/sg13g2_io_typ_1p2V_3p3V_25C.lib]
         set sram typ_1p20V_25C }
  fast { set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
         set sram fast_1p32V_m55C }
  default { puts "eco_forecast: FAIL no corner $corner"; exit 1 }
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libs $platform/lib/${macro}_$sram.lib
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $root/flow/layer_rc.tcl
est::set_parasitics_src placement

source $root/flow/eco_edits.tcl
if { $::env(EDITS) != "" } {
  source $::env(EDITS)
  foreach name [dict keys $eco::changed] {
    set net [get_nets -quiet $name]
    if { $net != "" } {
      est::estimate_parasitic_net $net
    }
  }
}

puts "eco_forecast: $::env(MODE) $corner"
report_checks -path_delay min -slack_max 0.1 -group_path_count 100 -endpoint_path_count 1 -format end
report_checks -path_delay max -slack_max 0.1 -group_path_count 100 -endpoint_path_count 1 -format end
report_worst_slack -min
report_worst_slack -max
# inputs on the clock nets against the specification's clock slew of 150 ps; the register clock
# and memory clock pins, which sign-off judges, are listed
set over 0
set registers 0
set worst 0.0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if { $sta_net == "" } {
    puts "eco_forecast: FAIL clock net [$net getName] not found by the timer"
    exit 1
  }
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if { $slew > 0.150 } {
      incr over
      if { [regexp {/(CLK|A_CLK|A_BIST_CLK)$} [get_full_name $pin]] } {
        incr registers
        puts [format "eco_forecast: clock slew %.3f ns at register or memory clock pin %s" $slew [get_full_name $pin]]
      }
    }
  }
}
puts [format "eco_forecast: %d clock net inputs over 150 ps, %d of them register or memory clock pins; worst %.3f ns" \
  $over $registers $worst]

set views $::env(VIEWS)
set top pteropod_fes
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
foreach lef {sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef} {
  read_lef $platform/lef/$lef
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $sram/$macro.lef
}

# No Liberty is read here, so the warning of a cell without a timing model is expected. Any other
# warning fails.
utl::teeStringBegin
set failed [catch {
  read_verilog $views/${top}_lvs.v
  link_design $top
} message]
set log [utl::teeStringEnd]
set other [lsearch -all -inline -regexp [split $log \n] {(?i)(warning|error)}]
set other [lsearch -all -inline -not -regexp $other {ORD-2011}]
if { $failed || [llength $other] > 0 } {
  puts "views check: ${top}_lvs.v FAILED $message [join $other \n]"
  exit 1
}

# every supply pin on a net
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if { [llength $open] > 0 } {
  puts "views check: ${top}_lvs.v FAILED, [llength $open] supply pins unconnected: [lrange $open 0 9]"
  exit 1
}
set count [llength [[ord::get_db_block] getInsts]]
puts "views check: ${top}_lvs.v links to the LEF views, $count cells with every supply pin connected"

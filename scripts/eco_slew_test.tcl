# The ECO query's slew reading (flow/eco_slew.tcl) on a database with estimated wires, at the slow
# corner in the functional mode:
#   CASE=good    the kit's Liberty; the reading must run, and its cross-check with the timer's own
#                report must hold
#   CASE=limits  a copy of the memories' Liberty with every 0.5952 ns pin limit set to 0.02 ns, as a
#                bad input: the reading must find A_BIST_ADDR[4] of bank 0 over its limit
#   CASE=margin  the same copy read with a margin of 1000: the timer then reports pins that the
#                reading leaves out, and the session must stop with an error
# Environment: ODB, CASE, WORK (a folder for the Liberty copies), FLOW_HOME, PDK_ROOT.
# Run by 'make eco-slew-test'; prints PASS or FAIL and exits 1 on FAIL.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

proc fail { message } {
  puts "eco_slew_test: FAIL $::env(CASE): $message"
  exit 1
}

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  fail "no database (ODB)"
}
set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  set lib $platform/lib/${macro}_slow_1p08V_125C.lib
  if { $::env(CASE) != "good" } {
    set file [open $lib]
    set text [read $file]
    close $file
    set count [regsub -all {max_transition(\s*):(\s*)"0.5952"} $text {max_transition\1:\2"0.02"} text]
    if { $count == 0 } {
      fail "no 0.5952 ns limit in $lib"
    }
    file mkdir $::env(WORK)
    set lib $::env(WORK)/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  lappend libs $lib
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 0
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
source $root/flow/layer_rc.tcl
estimate_parasitics -placement
source $root/flow/eco_slew.tcl

set margin [expr {$::env(CASE) == "margin" ? 1000 : 0.85}]
set path $::env(WORK)/findings_$::env(CASE).txt
file mkdir $::env(WORK)
set findings [open $path w]
set failed [catch { slew::findings $findings $libs $margin } result]
close $findings
switch $::env(CASE) {
  good {
    if { $failed } {
      fail "the reading stopped: $result"
    }
    lassign $result nets pins over violators
    puts "eco_slew_test: PASS good: $nets nets, $pins pins read, $over nets over $margin of a limit,\
      $violators pins over a limit in the timer's report"
  }
  limits {
    if { $failed } {
      fail "the reading stopped: $result"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set pin {u_aperture_memory.g_bank[0].u_bank.u_macro/A_BIST_ADDR[4]}
    if { [string first "{$pin} " $text] < 0 } {
      fail "$pin is not found over its limit of 0.02 ns"
    }
    puts "eco_slew_test: PASS limits: [lindex $result 2] nets over the lowered limits, $pin among them"
  }
  margin {
    if { !$failed } {
      fail "the reading ran with a margin of 1000 and did not see the timer's violators"
    }
    if { ![string match "*which the scan here missed*" $result] } {
      fail "the reading stopped for another cause: $result"
    }
    puts "eco_slew_test: PASS margin: the reading stopped, as it must: $result"
  }
  default {
    fail "no case $::env(CASE)"
  }
}

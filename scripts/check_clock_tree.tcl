# limits, slow corner
set insertion_limit 3.5
set skew_limit 0.6
set early_limit 0.3

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc fail { message } {
  puts "check_clock_tree: FAIL $message"
  exit 1
}

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  fail "no database (ODB)"
}

# slow corner, functional mode
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
} else {
  # before routing, clock wires are estimated on Metal5, as the flow plans and routes them
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
}
sta::find_timing_cmd 1

# Latest arrival at a pin of the rising edge of a clock, through the clock network. A sink
# behind an inverter counts with its falling pin.
proc arrival { pin clock_name } {
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator $transition max]
      while { [$iterator has_next] } {
        set path [$iterator next]
        if { [string match "*max $clock_name ^ (clock prop)*" [$path tag]] } {
          set time [expr {[$path arrival] * 1e9}]
          if { $latest == "" || $time > $latest } {
            set latest $time
          }
        }
      }
      $iterator finish
    }
  }
  return $latest
}

# Each tree starts at its clock's source pin: a generated clock's tree is measured from there,
# since its latency up to the divider is the master's.
set failures 0
foreach clock_name {clk adc_clk spi_sck clk_div2} {
  set clock [get_clocks $clock_name]
  if { [llength $clock] == 0 } {
    fail "no clock $clock_name"
  }
  set source [lindex [get_property $clock sources] 0]
  set start 0.0
  if { ![get_property $source is_port] } {
    set start [arrival $source $clock_name]
    if { $start == "" } {
      fail "no arrival of $clock_name at its source [get_full_name $source]"
    }
  }

  # all_registers ignores case analysis, so a register that the clock does not reach is skipped
  set sinks 0
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set time [arrival $pin $clock_name]
    if { $time == "" } {
      continue
    }
    incr sinks
    set time [expr {$time - $start}]
    if { $earliest == "" || $time < $earliest } {
      set earliest $time
      set earliest_pin [get_full_name $pin]
    }
    if { $latest == "" || $time > $latest } {
      set latest $time
      set latest_pin [get_full_name $pin]
    }
  }
  if { $sinks == 0 } {
    fail "no sinks on $clock_name"
  }
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if { $latest > $insertion_limit || $skew > $skew_limit } {
    set verdict FAIL
    incr failures
  }
  puts [format "check_clock_tree: %s %s: %d sinks, insertion %.3f to %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $verdict $clock_name $sinks $earliest $latest $insertion_limit $skew $skew_limit]
  puts "  earliest $earliest_pin, latest $latest_pin"
}

# memory clock pins against the registers on their read data
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
if { [llength $macros] == 0 } {
  fail "no memory macro"
}
foreach macro $macros {
  set captures {}
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [sta::Pin_instance $load]
      if { [get_property $load lib_pin_name] == "D" && [$cell find_pin CLK] != "NULL" } {
        lappend captures [$cell find_pin CLK]
      }
    }
  }
  if { [llength $captures] == 0 } {
    fail "no register on the read data of [get_full_name $macro]"
  }
  set earliest ""
  set latest ""
  foreach capture $captures {
    set time [arrival $capture clk]
    if { $time == "" } {
      fail "no clock at [get_full_name $capture]"
    }
    if { $earliest == "" || $time < $earliest } {
      set earliest $time
    }
    if { $latest == "" || $time > $latest } {
      set latest $time
    }
  }
  foreach clock_pin {A_CLK A_BIST_CLK} {
    set time [arrival [$macro find_pin $clock_pin] clk]
    if { $time == "" } {
      fail "no clock at [get_full_name $macro]/$clock_pin"
    }
    set verdict PASS
    if { $time < $earliest - $early_limit || $time > $latest } {
      set verdict FAIL
      incr failures
    }
    puts [format "check_clock_tree: %s %s/%s at %.3f ns, its %d capture registers at %.3f to %.3f ns (%.1f ns early allowed)" \
      $verdict [get_full_name $macro] $clock_pin $time [llength $captures] $earliest $latest $early_limit]
  }
}

if { $failures } {
  fail "$failures clock tree figures beyond their limits"
}
puts "check_clock_tree: PASS"

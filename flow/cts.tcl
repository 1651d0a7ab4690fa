# memory clock pins on the register tree
# Each memory gets a buffer of its own, driven from the tree net one level above the leaf buffer
# that clocks the registers on its read data, nearest to its clock pin. Both then sit at the same
# depth of the tree, and the memory clock pin arrives with those registers.
set block [ord::get_db_block]
set memory_pins {}
foreach entry $::memory_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $memory_pins {
  set macro [$block findInst $name]
  set leaf_buffers {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if { [[$load getMTerm] getName] != "D" || ![[$register getMaster] isSequential] } {
        continue
      }
      foreach clock_iterm [[[$register findITerm CLK] getNet] getITerms] {
        if { [$clock_iterm isOutputSignal] } {
          dict set leaf_buffers [[$clock_iterm getInst] getName] [$clock_iterm getInst]
        }
      }
    }
  }
  if { [dict size $leaf_buffers] == 0 } {
    error "cts: no clock leaf on the read data registers of $name"
  }

  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  dict for {leaf_name leaf} $leaf_buffers {
    set parent [[$leaf findITerm A] getNet]
    if { [llength [$parent getITerms]] > 8 } {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "cts: every clock leaf of $name has a full parent net"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clk_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked by [$buffer getName], beside leaf [$best getName]"
  incr index
}
global_connect

# branch balancing
# Each branch of the planned tree is delayed until the middle of its sinks' arrivals meets the
# latest branch's, by buffers before its root. The test clock muxes of the ADC and SPI domains stay
# early: delayed to clk's arrival, their registers missed hold by 0.6 ns at the slow corner on the
# scan and capture inputs, which the tester times from the clk pad.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing_cmd 1

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master getType] == "BLOCK" } {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif { [string match clkbuf* [$inst getName]] || [string match clkinv* [$inst getName]] } {
      set output [$inst findITerm X]
      if { $output == "NULL" } {
        set output [$inst findITerm Y]
      }
      lappend sinks {*}[clock_sinks [$output getNet]]
    }
  }
  return $sinks
}

# latest arrival of a clock's rising edge at a pin
proc clock_arrival { pin clock_name } {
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

set block [ord::get_db_block]
set branches {}
dict for {group root} $::clock_roots {
  dict set branches $group [list [get_pins [$root getName]/A] [clock_sinks [[$root findITerm X] getNet]]]
}

proc branch_window { sinks } {
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set time [clock_arrival $pin clk]
    if { $time == "" } {
      continue
    }
    if { $earliest == "" || $time < $earliest } {
      set earliest $time
    }
    if { $latest == "" || $time > $latest } {
      set latest $time
    }
  }
  return [list $earliest $latest]
}

set balance_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set balance_cells 0
for { set round 0 } { $round < 8 } { incr round } {
  set target ""
  dict for {group entry} $branches {
    lassign [branch_window [lindex $entry 1]] earliest latest
    if { $earliest == "" } {
      error "cts: no clk arrival on the $group branch"
    }
    set middle($group) [expr {($earliest + $latest) / 2}]
    set window($group) [format "%.3f to %.3f" $earliest $latest]
    if { $target == "" || $middle($group) > $target } {
      set target $middle($group)
    }
  }
  # a buffer here adds about 0.1 ns, so each early branch gets one for every 0.12 ns it lacks
  set delayed 0
  dict for {group entry} $branches {
    set deficit [expr {$target - $middle($group)}]
    if { $deficit <= 0.05 } {
      continue
    }
    set count [expr {max(1, int($deficit / 0.12))}]
    puts "cts: round $round, $group at [format %.3f $middle($group)] ns against [format %.3f $target], $count buffers"
    for { set step 0 } { $step < $count } { incr step } {
      set root_pin [sta::sta_to_db_pin [lindex $entry 0]]
      set upstream [$root_pin getNet]
      set buffer [odb::dbInst_create $block $balance_buffer clkbuf_balance_$balance_cells]
      set net [odb::dbNet_create $block clk_balance_$balance_cells]
      $net setSigType CLOCK
      $root_pin disconnect
      $root_pin connect $net
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm X] connect $net
      lassign [$root_pin getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr balance_cells
    }
    incr delayed
  }
  if { $delayed == 0 } {
    break
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
}
dict for {group entry} $branches {
  puts "cts: branch $group, clk at $window($group) ns"
}
puts "cts: $balance_cells balancing buffers"
utl::metric_int "cts__design__instance__count__balance_buffer" $balance_cells

# setup repair after the tree; hold is repaired in sessions of one corner each (flow/hold.tcl)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold

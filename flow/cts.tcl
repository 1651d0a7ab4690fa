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

# Timing repair after the tree, against the propagated clocks. The flow has dropped SDC_FILE by
# this stage, so the constraints are read from CONSTRAINTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup

# hold, without the output port
# With both corners loaded, out_clk takes the slow corner's latency up to its divider at the fast
# corner too, so out_* read a hold miss of 4.3 ns that sign-off, one corner at a time, does not see.
# The repair stalled on it and added 1,946 delay cells elsewhere; the port is judged at sign-off.
set output_port [get_ports {out_valid out_aperture out_data*}]
set_false_path -hold -to $output_port
repair_timing_helper -hold
unset_path_exceptions -hold -to $output_port
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# hold cells added by the repair
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_cells
  }
}
utl::metric_int "cts__design__instance__count__hold_buffer" $hold_cells
puts "cts: $hold_cells hold cells"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold

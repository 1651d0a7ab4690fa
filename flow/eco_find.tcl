# One session of the ECO query (flow/eco_find.sh): a routed database at one corner in one mode, as
# sign-off times it, with its parasitics extracted at that corner. With several corners loaded, a
# divided clock's latency mixes the corners, so each corner has a session of its own. A session at
# the typical corner reads the slew of the nets alone.
# Environment: CORNER (slow, fast or typ), MODE, ODB, SPEF, FINDINGS (the file written), HOLD_MARGIN,
# SETUP_MARGIN, SLEW_MARGIN, DONT_USE_CELLS, EDITS (an edit list applied in memory first, or empty),
# FLOW_HOME, PDK_ROOT.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corner $::env(CORNER)
set mode $::env(MODE)
set margin $::env(HOLD_MARGIN)
set setup_margin $::env(SETUP_MARGIN)
switch $corner {
  slow { set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io/sg13g2_io_slow_1p08V_3p0V_125C.lib]
         set sram slow_1p08V_125C }
  fast { set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
         set sram fast_1p32V_m55C }
  typ  { set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $io/sg13g2_io_typ_1p2V_3p3V_25C.lib]
         set sram typ_1p20V_25C }
  default { error "eco_find: no corner $corner" }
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
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $root/flow/layer_rc.tcl
est::set_parasitics_src placement
set block [ord::get_db_block]

# Nets that an edit list changes are estimated from their Steiner trees, the rest keep the SPEF.
# The nets of a resized cell keep it as well. Their pins stay in place, so the new route can follow
# the old one, and a Steiner tree misses the detours: on chip_eco1 it gave net8508 97 fF of wire
# where extraction found 171.
source $root/flow/eco_edits.tcl
proc estimate_changed {} {
  dict for {name change} $eco::changed {
    # Resizes and diodes leave a net's wires as extracted. The estimator also crashes on a net when
    # no buffer has been inserted in the session, as in a list of diodes alone.
    if { $change != "edit" } {
      continue
    }
    set net [get_nets -quiet $name]
    if { $net != "" } {
      est::estimate_parasitic_net $net
    }
  }
}
if { $::env(EDITS) != "" } {
  source $::env(EDITS)
  estimate_changed
}

set findings [open $::env(FINDINGS) w]
puts $findings "session\t$mode\t$corner"

# Slew of every signal net at this corner, in every session and pass, against SLEW_MARGIN times the
# limits that sign-off checks (flow/eco_slew.tcl). The flow repairs slew before routing only, on
# estimated wires; on the whole run of commit 8487d8d sign-off found twelve pins over their limit
# after routing, where no ECO round had looked.
source $root/flow/eco_slew.tcl
lassign [slew::findings $findings $libs $::env(SLEW_MARGIN)] nets pins over violators
puts "eco_find: $mode $corner, $over of $nets nets with a pin over $::env(SLEW_MARGIN) of its slew limit\
  ($pins pins read); $violators pins over the limit in the timer's report"
if { $corner == "typ" } {
  close $findings
  exit 0
}

# hold and removal below the margin, at pins of cells; the ports' own checks are left to sign-off
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if { [get_property $pin is_port] } {
    puts $findings "hold_port\t[get_full_name $pin]\t[get_property $path slack]"
    continue
  }
  puts $findings "hold\t[get_full_name $pin]\t[get_property $path slack]\t[get_full_name [get_nets -of_objects $pin]]\t[get_full_name [get_property $path startpoint]]"
  incr count
}
puts "eco_find: $mode $corner, $count hold endpoints below $margin ns"

set count 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  puts $findings "setup\t[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  incr count
}
puts "eco_find: $mode $corner, $count setup endpoints below 0 ns"
set worst_hold [sta::format_time [sta::worst_slack_cmd min] 4]
set worst_setup [sta::format_time [sta::worst_slack_cmd max] 4]
puts $findings "worst\t$worst_hold\t$worst_setup"
puts "eco_find: $mode $corner, worst hold $worst_hold ns, worst setup $worst_setup ns"

# Masters that a cell can take for setup: the larger ones of its footprint in the liberty, outside
# the flow's dont-use list. A register keeps its master, since another one would change the load on
# its clock tree leaf.
set footprints {}
set file [open [lindex $libs 0]]
foreach line [split [read $file] \n] {
  if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell] } {
    continue
  }
  if { [regexp {^\s*cell_footprint\s*:\s*"([^"]+)"} $line -> footprint] } {
    dict set footprints $cell $footprint
  }
}
close $file
if { [dict size $footprints] == 0 } {
  error "eco_find: no cell footprint in [lindex $libs 0]"
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc larger_masters { name } {
  global footprints larger
  if { [info exists larger($name)] } {
    return $larger($name)
  }
  set masters {}
  if { [dict exists $footprints $name] } {
    set area [get_property [get_lib_cells */$name] area]
    dict for {other footprint} $footprints {
      if { $footprint != [dict get $footprints $name] || [[ord::get_db] findMaster $other] == "NULL"
           || [dont_use $other] } {
        continue
      }
      set other_area [get_property [get_lib_cells */$other] area]
      if { $other_area > $area } {
        lappend masters [list $other $other_area]
      }
    }
  }
  set larger($name) [lmap item [lsort -real -index 1 $masters] { lindex $item 0 }]
  return $larger($name)
}

# free, or why the cell keeps its master
proc cell_state { cell } {
  global registers
  set name [get_full_name $cell]
  set inst [eco::find_inst $name]
  set master [$inst getMaster]
  if { [$inst isDoNotTouch] } {
    return dont_touch
  } elseif { [$master isPad] } {
    return pad
  } elseif { [$master isBlock] } {
    return macro
  } elseif { [string match spare_* $name] } {
    return spare
  } elseif { [dict exists $registers $name] } {
    return register
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [[eco::find_iterm [get_full_name $pin]] getNet]
    if { [sta::is_clock $pin] || ($net != "NULL" && [$net getSigType] == "CLOCK") } {
      return clock
    }
  }
  return free
}

# the worst slack of the paths through a cell's outputs, 1e30 where none is timed
proc slack_through { cell kind } {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin $kind]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_slack { pin } {
  return [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
}

# Setup endpoints under the margin at the slow corner, with the cells that each one's worst path
# passes through, one line a cell:
#   setup_path ENDPOINT SLACK INSTANCE MASTER LOAD SLEW DELAY STATE
# LOAD is the capacitance on the cell's output (pF), SLEW the larger of its rise and fall slews there,
# DELAY the cell's arc on the path (ns), STATE free or the reason why the cell keeps its master. Each
# larger master of a free cell is put in its place alone, and the endpoint's setup slack and the
# worst hold slack through the cell are read with it:
#   setup_option ENDPOINT INSTANCE MASTER SETUP HOLD
if { $corner == "slow" } {
  set worst_paths {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if { ![dict exists $worst_paths $name]
         || [get_property $path slack] < [get_property [dict get $worst_paths $name] slack] } {
      dict set worst_paths $name $path
    }
  }

  # every path is read before a master changes, since that frees the timer's paths
  set endpoints {}
  dict for {name path} $worst_paths {
    set slack [get_property $path slack]
    set cells {}
    set from {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { [get_property $pin is_port] } {
        set from {}
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst_name [get_full_name $cell]
      if { $from != {} && [lindex $from 0] == $inst_name && [get_property $pin direction] == "output" } {
        set inst [eco::find_inst $inst_name]
        set load [sta::format_capacitance [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] 4]
        set delay [format %.4f [expr {$arrival - [lindex $from 1]}]]
        set state [cell_state $cell]
        puts $findings "setup_path\t$name\t$slack\t$inst_name\t[[$inst getMaster] getName]\t$load\t[get_property $pin slew_max]\t$delay\t$state"
        if { $state == "free" } {
          lappend cells $cell
        }
      }
      set from [list $inst_name $arrival]
    }
    lappend endpoints $name [get_property $path endpoint] $slack $cells
  }

  set options 0
  foreach {name endpoint slack cells} $endpoints {
    foreach cell $cells {
      set inst_name [get_full_name $cell]
      set inst [eco::find_inst $inst_name]
      set master [$inst getMaster]
      foreach other [larger_masters [$master getName]] {
        if { ![$inst swapMaster [[ord::get_db] findMaster $other]] } {
          error "eco_find: $inst_name cannot take $other"
        }
        puts $findings "setup_option\t$name\t$inst_name\t$other\t[endpoint_slack $endpoint]\t[slack_through $cell slack_min]"
        incr options
        $inst swapMaster $master
      }
    }
    if { abs([endpoint_slack $endpoint] - $slack) > 1e-4 } {
      error "eco_find: the slack at $name did not return to $slack once its cells had their masters back"
    }
  }
  puts "eco_find: $mode $corner, [dict size $worst_paths] setup endpoints below $setup_margin ns, $options resize options timed"
}

# Worst hold slack at the fast corner through every cell that could take a larger master:
#   hold_through INSTANCE SLACK
if { $corner == "fast" } {
  set count 0
  foreach cell [get_cells *] {
    if { [llength [larger_masters [get_property $cell ref_name]]] > 0 && [cell_state $cell] == "free" } {
      puts $findings "hold_through\t[get_full_name $cell]\t[slack_through $cell slack_min]"
      incr count
    }
  }
  puts "eco_find: $mode $corner, hold slack through $count cells that could be resized"
}

# setup slack at the slow corner of every pin where a delay might go
if { $corner == "slow" } {
  set pins [concat [all_registers -data_pins] [all_registers -async_pins]]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  foreach pin $pins {
    if { $pin != "" } {
      puts $findings "setup_slack\t[get_full_name $pin]\t[get_property $pin slack_max]"
    }
  }
}

# antennas, once a database: the net and gate of each violation, and where a diode could go
proc free_site { inst width reach } {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) > [$box dy] } {
      continue
    }
    set site [[$row getSite] getWidth]
    set low [expr {max([$box xMin], $x - $reach)}]
    set high [expr {min([$box xMax], $x + $reach)}]
    set taken {}
    foreach other [$block getInsts] {
      if { [[$other getMaster] isFiller] || [$other getPlacementStatus] == "NONE" } {
        continue
      }
      set other_box [$other getBBox]
      if { [$other_box yMax] > $row_y && [$other_box yMin] < [$box yMax]
           && [$other_box xMax] > $low && [$other_box xMin] < $high } {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set start [expr {[$box xMin] + ($low - [$box xMin] + $site - 1) / $site * $site}]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
      lassign $span left right
      for { set place $start } { $place + $width <= $left } { incr place $site } {
        set distance [expr {abs($place - $x) + abs($row_y - $y)}]
        if { $best == {} || $distance < [lindex $best 0] } {
          set best [list $distance $place $row_y]
        }
      }
      set start [expr {max($start, [$box xMin] + ($right - [$box xMin] + $site - 1) / $site * $site)}]
    }
  }
  return [lrange $best 1 2]
}

if { $corner == "slow" && $mode == "func" && $::env(EDITS) == "" } {
  set report $::env(FINDINGS).antenna
  set violations [check_antennas -report_file $report]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set found 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^Net: (\S+)} $line -> net_name] } {
      continue
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name] } {
      # The report escapes a bus index (out_data\[2\]); timing names it plainly, as the edit list
      # does for every other pin, and get_pins found no pin by the escaped name (STA-0363 in the
      # first ECO round of the whole run of commit 864159f).
      set pin_name [string map [list "\\\[" "\[" "\\\]" "\]"] $pin_name]
      continue
    } elseif { [string match *VIOLATED* $line] && ![info exists seen($net_name,$pin_name)] } {
      set seen($net_name,$pin_name) 1
      incr found
      set net [$block findNet $net_name]
      set diodes 0
      foreach iterm [$net getITerms] {
        if { [[$iterm getInst] getMaster] == $diode } {
          incr diodes
        }
      }
      set inst [[eco::find_iterm $pin_name] getInst]
      set site [free_site $inst [$diode getWidth] [ord::microns_to_dbu 10]]
      set slack [get_property [get_pins $pin_name] slack_max]
      puts $findings "antenna\t$net_name\t$pin_name\t$diodes\t[join [lmap v $site { ord::dbu_to_microns $v }] { }]\t$slack"
    }
  }
  close $file
  if { $violations > 0 && $found == 0 } {
    error "eco_find: $violations antenna nets, none read from $report"
  }
  puts "eco_find: $violations antenna nets"
}

# Output pins over their capacitance limit, once a database, with the capacitance extracted at the
# slow corner, against 90% of the limit so that sign-off's extraction keeps within it:
#   capacitance PIN LOAD LIMIT SLACK STATE LOADS
# LOAD and LIMIT in pF, SLACK the setup slack at the pin (ns), STATE free or why the net takes no
# buffer (clock, dont_touch, port), LOADS the pins that it drives. The limits are read from the
# Liberty text: the macros' Liberty gives A_DOUT's limit as the string "6.4e-14", in farads under a
# unit of pF, which the timer takes as 6.4e-14 pF, so a value under 1e-6 is read as farads. Sign-off
# read u_calibration.u_accumulator.u_macro/A_DOUT[6] at 111.9 fF against 64 fF on the whole run of
# commit 864159f, on a route round the table strip. The pads are left out: their pad pins drive the
# board.
proc capacitance_limits { libs } {
  set limits {}
  foreach lib $libs {
    set file [open $lib]
    set cell {}
    set pin {}
    foreach line [split [read $file] \n] {
      if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell] } {
        set pin {}
      } elseif { [regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)} $line -> pin] } {
      } elseif { [regexp {^\s*max_capacitance\s*:\s*"?([^";\s]+)"?\s*;} $line -> value] } {
        if { $cell == {} || $pin == {} || ![string is double -strict $value] } {
          error "eco_find: max_capacitance outside a pin or not a number in $lib: $line"
        }
        if { $value < 1e-6 } {
          set value [expr {$value * 1e12}]
        }
        dict set limits $cell $pin $value
      }
    }
    close $file
  }
  if { [dict size $limits] == 0 } {
    error "eco_find: no max_capacitance in $libs"
  }
  return $limits
}

if { $corner == "slow" && $mode == "func" && $::env(EDITS) == "" } {
  set limits [capacitance_limits $libs]
  set checked 0
  set over 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $limits $master] || [[$inst getMaster] isPad] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set db_net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $db_net == "NULL" || [$db_net isSpecial] } {
        continue
      }
      set port [[$iterm getMTerm] getName]
      regsub {\[[0-9]+\]$} $port {} bus
      if { [dict exists $limits $master $port] } {
        set limit [dict get $limits $master $port]
      } elseif { [dict exists $limits $master $bus] } {
        set limit [dict get $limits $master $bus]
      } else {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/$port]
      if { [llength $pin] != 1 } {
        error "eco_find: the timer has no pin [$inst getName]/$port"
      }
      set net [get_nets -of_objects $pin]
      incr checked
      # the timer gives farads
      set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
      if { $load <= 0.9 * $limit } {
        continue
      }
      incr over
      if { [llength [$db_net getBTerms]] > 0 } {
        set state port
      } elseif { [sta::is_clock $pin] || [$db_net getSigType] == "CLOCK" } {
        set state clock
      } elseif { [$db_net isDoNotTouch] } {
        set state dont_touch
      } else {
        set state free
      }
      set loads [lmap other [get_pins -of_objects $net -filter "direction == input"] { get_full_name $other }]
      puts $findings [join [list capacitance [get_full_name $pin] [format %.5f $load] [format %.5f $limit] \
        [get_property $pin slack_max] $state $loads] \t]
    }
  }
  if { $checked == 0 } {
    error "eco_find: no output pin with a capacitance limit"
  }
  puts "eco_find: $over of $checked output pins over 90% of their capacitance limit"
}

# Clock buffers whose register, clock gate or macro clock pins see more than 0.18 ns of slew at the
# slow corner, once a database, with the next larger master of their footprint:
#   clock_slew INSTANCE MASTER LARGER SLEW SINK STATE
# Sign-off limits the clock pins' slew to 0.15 ns at the typical corner. On the whole run of commit
# 864159f the slow corner read 1.27 to 1.64 times the typical slew at the clock pins, and the one
# leaf over the limit (0.165 ns typical, a sg13g2_buf_8 whose route ran round the table strip) read
# 0.218 ns slow; 0.18 ns is 1.2 times the limit.
if { $corner == "slow" && $mode == "func" && $::env(EDITS) == "" } {
  set count 0
  set over 0
  foreach cell [get_cells *] {
    if { ![string match sg13g2_buf_* [get_property $cell ref_name]] } {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set db_net [[sta::sta_to_db_pin $output] getNet]
    if { $db_net == "NULL" || [$db_net getSigType] != "CLOCK" } {
      continue
    }
    incr count
    set worst 0
    set sink {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      # the clock pins of registers, clock gates and macros; the tree's own buffers are left out
      set sink_master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if { ![$sink_master isSequential] && ![$sink_master isBlock]
           && ![string match sg13g2_*lgcp* [$sink_master getName]] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] && $slew > $worst } {
        set worst $slew
        set sink [get_full_name $pin]
      }
    }
    if { $worst <= 0.18 } {
      continue
    }
    incr over
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set next_master [lindex [larger_masters $master] 0]
    set state [expr {[[eco::find_inst $name] isDoNotTouch] ? "dont_touch" : ($next_master == {} ? "largest" : "free")}]
    puts $findings [join [list clock_slew $name $master $next_master $worst $sink $state] \t]
  }
  if { $count == 0 } {
    error "eco_find: no clock buffer found"
  }
  puts "eco_find: $over of $count clock buffers drive sinks over 0.18 ns of slew"
}

# Reset tree nets whose loads see more than 0.45 ns of slew at the slow corner, once a database:
#   reset_slew NET X Y SLEW LOADS
# X and Y (um) lie halfway from the net's driver pin to the centre of those loads, where a buffer
# takes them over; SLEW is the worst of them. The plan's limit is 0.5 ns; on the release 1.2 layout
# run a repeater of the div2 reset tree, placed about 680 um from the one before it, read 1.57 ns at
# its input with the views' extraction.
proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
if { $corner == "slow" && $mode == "func" && $::env(EDITS) == "" } {
  set reset_nets {}
  foreach inst [$block getInsts] {
    if { [string match reset_tree_* [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        set db_net [$iterm getNet]
        if { $db_net != "NULL" && ![$db_net isSpecial] } {
          dict set reset_nets [$db_net getName] $db_net
        }
      }
    }
  }
  if { [dict size $reset_nets] == 0 } {
    error "eco_find: no reset tree net"
  }
  set over 0
  dict for {name db_net} $reset_nets {
    set driver {}
    set loads {}
    set worst 0
    foreach iterm [$db_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { [llength $pin] != 1 } {
        error "eco_find: the timer has no pin [$iterm getName]"
      }
      set slew [get_property $pin slew_max]
      if { ![string is double -strict $slew] } {
        error "eco_find: no slew at [get_full_name $pin]"
      }
      if { $slew > 0.45 } {
        lappend loads [list [get_full_name $pin] {*}[pin_point $iterm]]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    if { $driver == {} } {
      error "eco_find: reset tree net $name has no driver"
    }
    incr over
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    lassign [pin_point $driver] x0 y0
    set x [ord::dbu_to_microns [expr {round(($x0 + double($sum_x) / [llength $loads]) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(($y0 + double($sum_y) / [llength $loads]) / 2)}]]
    puts $findings [join [list reset_slew $name $x $y $worst [lmap load $loads { lindex $load 0 }]] \t]
  }
  puts "eco_find: $over of [dict size $reset_nets] reset tree nets with loads over 0.45 ns of slew"
}

# Nets whose extraction is in pieces, once a database: a net whose pins are not all joined by the
# resistors of its SPEF entry, though every one is in it. On the whole run of commit 864159f the tie
# net spare_56_low_1 came out so, in the flow's extraction as in sign-off's, with its mux select pin
# on a piece of its own: four path ends met at one point of its wire.
#   split NET PINS CAUSE
# CAUSE is crossing where the wire has a point at which four path ends meet, which eco::rejoin
# writes as one path through it, and unknown otherwise.
proc split_nets { spef } {
  set file [open $spef]
  set names {}
  set split {}
  set nets 0
  set state none
  while { [gets $file line] >= 0 } {
    switch -regexp -matchvar match -- $line {
      {^\*NAME_MAP} { set state map }
      {^\*D_NET (\S+)} {
        set net [string range [lindex $match 1] 1 end]
        set state conn
        set pins {}
        array unset parent
        incr nets
      }
      {^\*CONN} { set state conn }
      {^\*CAP} { set state cap }
      {^\*RES} { set state res }
      {^\*END} {
        set roots {}
        foreach pin $pins {
          set node $pin
          while { [info exists parent($node)] && $parent($node) != $node } {
            set node $parent($node)
          }
          dict set roots $node 1
        }
        if { [dict size $roots] > 1 } {
          lappend split $net $pins
        }
        set state none
      }
      {^\*[A-Z][A-Z_]+( |$)} { set state none }
      default {
        if { $state == "map" && [regexp {^\*(\d+) (\S+)} $line -> id name] } {
          dict set names $id $name
        } elseif { $state == "conn" && [regexp {^\*[IP] (\S+)} $line -> pin] } {
          lappend pins $pin
        } elseif { $state == "res" && [regexp {^\d+ (\S+) (\S+) } $line -> a b] } {
          foreach node [list $a $b] {
            if { ![info exists parent($node)] } {
              set parent($node) $node
            }
          }
          while { $parent($a) != $a } { set a $parent($a) }
          while { $parent($b) != $b } { set b $parent($b) }
          if { $a != $b } {
            set parent($a) $b
          }
        }
      }
    }
  }
  close $file
  if { $nets == 0 } {
    error "eco_find: no net in $spef"
  }
  set found {}
  foreach {id pins} $split {
    if { ![dict exists $names $id] } {
      error "eco_find: net *$id of $spef is not in its name map"
    }
    lappend found [dict get $names $id] $pins
  }
  return [list $nets $found]
}

if { $corner == "slow" && $mode == "func" && $::env(EDITS) == "" } {
  lassign [split_nets $::env(SPEF)] nets found
  foreach {net pins} $found {
    # whether a point where four path ends meet explains it (flow/eco_edits.tcl)
    set cause [expr {[eco::crossings [eco::find_net $net]] > 0 ? "crossing" : "unknown"}]
    puts $findings "split\t$net\t$pins\t$cause"
  }
  puts "eco_find: [expr {[llength $found] / 2}] of $nets extracted nets in pieces"
}

# early and late delay of each delay cell, put in memory in front of some register data pins
if { $::env(EDITS) == "" } {
  set samples {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if { [string match */D $name] && ![string match spare* $name] && [llength $samples] < 32 } {
      lappend samples $name
    }
  }
  set first 0
  foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_16} {
    set early {}
    set late {}
    foreach pin [lrange $samples $first [incr first 8]-1] {
      if { [catch { eco::delay_pins [list $pin] $cell }] } {
        continue
      }
      estimate_changed
      set name [[eco::driver [[eco::find_iterm $pin] getNet]] getName]
      set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
      lappend early [expr {min([get_property $edges delay_min_rise], [get_property $edges delay_min_fall])}]
      lappend late [expr {max([get_property $edges delay_max_rise], [get_property $edges delay_max_fall])}]
    }
    if { [llength $early] == 0 } {
      error "eco_find: no $cell could be put in front of $samples"
    }
    set early [lsort -real $early]
    puts $findings "delay\t$cell\t[lindex $early [expr {[llength $early] / 2}]]\t[lindex [lsort -real $late] end]"
  }
}
close $findings

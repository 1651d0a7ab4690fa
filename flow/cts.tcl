# The stage's own repair is skipped, so the constraints are read here against the built tree.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing_cmd 1
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net { inst } {
  foreach pin {X Y GCLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock pins below a net. The plain walk goes through buffers only; the full walk also goes
# through the clock gates and inverters, such as the one in front of the out_clock register.
proc clock_sinks { net { full 1 } } {
  set sinks {}
  if { $net == "NULL" } {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [regexp {^sg13g2_(slgcp|inv)} [$master getName]] } {
      if { $full } {
        lappend sinks {*}[clock_sinks [output_net $inst] $full]
      }
    } elseif { [$master isSequential] || [$master getType] == "BLOCK" } {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif { [string match sg13g2_buf* [$master getName]] } {
      lappend sinks {*}[clock_sinks [output_net $inst] $full]
    }
  }
  return $sinks
}

# clock gates and inverters that a net reaches through buffers
proc through_cells { net } {
  set cells {}
  if { $net == "NULL" } {
    return $cells
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(slgcp|inv)} $name] } {
      lappend cells $iterm
    } elseif { [string match sg13g2_buf* $name] } {
      lappend cells {*}[through_cells [output_net $inst]]
    }
  }
  return $cells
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

proc mean_arrival { pins clock_name } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin $clock_name]
    if { $time != "" } {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr {$sum / $count}]
}

proc arrival_window { pins } {
  set earliest ""
  set latest ""
  foreach pin $pins {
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

# clk arrival on a tree net, taken at its driver's output
proc net_arrival { net clock_name } {
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return ""
  }
  return [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock_name]
}

# the tree nets above a net, through tree buffers and the planned branch, up to the trunk's end
proc tree_ancestors { net } {
  set nets [list $net]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match clkbuf_trunk_* [$inst getName]] || ![string match clkbuf* [$inst getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      break
    }
    lappend nets $net
  }
  return $nets
}

# where a net's driver stands; a tap buffer goes there, so that the upper net keeps a short stub
proc driver_location { net } {
  return [[[driver_of $net] getInst] getLocation]
}

# a net that can take one more load within the fanout limit of 8
proc has_room { net } {
  return [expr {[llength [$net getITerms]] <= 8}]
}

proc update_timing { } {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
}

# Chain cells are created on their tap net's driver, on top of it. Legalized only at the end of the
# stage, they moved up to tens of microns, and gated groups then arrived up to 0.4 ns from where
# the rounds had left them (slow skew 0.944 ns at the stage's end against 0.436 ns here). The
# rounds therefore time legal positions.
proc legalize_and_time { } {
  detailed_placement
  update_timing
}

# gated trees
# The tree builder takes one buffer, sg13g2_buf_16, for every net it builds, and gave the 77
# gated nets 1,013 of them (46,000 um2) for 3,314 registers in small regions: each leaf drives at
# most 8 registers within about 100 um, and each buffer above it two buffers. Those are resized
# here to sg13g2_buf_4 at the leaves and sg13g2_buf_8 above them, before any timing is read; the
# tap chains below then place each gated group in time.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set inner_master [[ord::get_db] findMaster sg13g2_buf_8]
set resized_leaves 0
set resized_inner 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$buffer getMaster] getName] != "sg13g2_buf_16" } {
        continue
      }
      set output [[$buffer findITerm X] getNet]
      set leaf 0
      foreach load [$output getITerms] {
        if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
          set leaf 1
        }
      }
      if { $leaf } {
        # A leaf whose registers spread wide keeps a stronger buffer. By placement estimates a
        # sg13g2_buf_4 gave 0.18 ns of clock-pin slew at the typical corner over 777 um, against
        # the limit of 0.15 ns, and at most 0.12 ns below 250 um; extracted, a sg13g2_buf_8 over
        # 342 um gave 0.165 ns (sign-off of the whole run of 864159f). So sg13g2_buf_4 up to
        # 200 um, sg13g2_buf_8 up to 300 um, and the builder's sg13g2_buf_16 beyond.
        set box [$output getTermBBox]
        set span [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / [$block getDbUnitsPerMicron]}]
        if { $span <= 200 } {
          $buffer swapMaster $leaf_master
          incr resized_leaves
        } elseif { $span <= 300 } {
          $buffer swapMaster $inner_master
          incr resized_inner
        }
      } else {
        $buffer swapMaster $inner_master
        incr resized_inner
        lappend pending $output
      }
    }
  }
}
puts "cts: gated trees, $resized_leaves leaf buffers to sg13g2_buf_4, $resized_inner above them or spread wider to sg13g2_buf_8, the widest leaves left on sg13g2_buf_16"
update_timing

# branch balancing
# Each branch of the planned tree is delayed until the middle of its registers' arrivals meets
# the latest branch's, by buffers before its root. Only the registers that the tree reaches through
# buffers count here; the gates and inverters are aligned to the result afterwards. A buffer goes
# in only where the branch lacks 0.6 of a buffer's delay, so that no branch overshoots the target
# by more than the threshold of the others and the rounds settle. The test clock muxes of the ADC
# and SPI domains stay early: delayed to clk's arrival, their registers missed hold by 0.6 ns at
# the slow corner on the scan and capture inputs, which the tester times from the clk pad. The
# memory clock pins are off the tree until the end of this step.
set branches {}
dict for {group root} $::clock_roots {
  dict set branches $group [list [get_pins [$root getName]/A] [clock_sinks [[$root findITerm X] getNet] 0]]
}

set balance_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set balance_step 0.135
set balance_cells 0
for { set round 0 } { $round < 8 } { incr round } {
  set target ""
  dict for {group entry} $branches {
    lassign [arrival_window [lindex $entry 1]] earliest latest
    if { $earliest == "" } {
      error "cts: no clk arrival on the $group branch"
    }
    set middle($group) [expr {($earliest + $latest) / 2}]
    set window($group) [format "%.3f to %.3f" $earliest $latest]
    if { $target == "" || $middle($group) > $target } {
      set target $middle($group)
    }
  }
  set delayed 0
  dict for {group entry} $branches {
    set count [expr {int(($target - $middle($group)) / $balance_step + 0.4)}]
    if { $count <= 0 } {
      continue
    }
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
  update_timing
}
dict for {group entry} $branches {
  puts "cts: branch $group, registers at $window($group) ns"
}
puts "cts: $balance_cells balancing buffers"
utl::metric_int "cts__design__instance__count__balance_buffer" $balance_cells

# the arrival that every register is aligned to: the middle of the ungated registers' window
set plain {}
dict for {group entry} $branches {
  lappend plain {*}[lindex $entry 1]
}
lassign [arrival_window $plain] earliest latest
set ::register_target [expr {($earliest + $latest) / 2}]
puts [format "cts: registers through buffers at %.3f to %.3f ns, target %.3f" $earliest $latest $::register_target]

# tap chains
# A clock gate, an inverter in front of registers, or a memory's clock pins hang on a buffer of
# their own. Its input is taken from a tap net on the tree above, through a few delay buffers,
# both chosen by timing. The buffer stands at the tap, so that the upper net keeps a short stub
# and the buffer drives the wire to its loads.
set ::delay_master [[ord::get_db] findMaster sg13g2_buf_1]
set ::delay_step 0.15
set ::chains {}

proc connect_chain { key } {
  set block [ord::get_db_block]
  set chain [dict get $::chains $key]
  set buffer [dict get $chain buffer]
  set input [$buffer findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  foreach inst [dict get $chain delay_cells] {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set candidates [dict get $chain candidates]
  set tap [dict get $chain tap]
  while { $tap < [llength $candidates] - 1 && ![has_room [lindex $candidates $tap]] } {
    incr tap
  }
  set net [lindex $candidates $tap]
  lassign [driver_location $net] x y
  $buffer setLocation $x $y
  set cells {}
  for { set step 0 } { $step < [dict get $chain delays] } { incr step } {
    set name [$buffer getName]_delay_$step
    set delay [odb::dbInst_create $block $::delay_master $name]
    set delay_net [odb::dbNet_create $block ${name}_net]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delay_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend cells $delay
    set net $delay_net
  }
  $input connect $net
  dict set ::chains $key delay_cells $cells
  dict set ::chains $key tap $tap
  if { [string match cell_* $key] } {
    size_chain_buffer $buffer
  }
}

# A gate's chain buffer stands at its tap and drives the wire to the gate, up to 1.3 mm. As a
# sg13g2_buf_4 throughout, it left the gates' clock pins up to 0.38 ns of slew at the typical
# corner, against the limit of 0.15 ns (tree stage of commit 8d1f72c; 0.20 ns at 800 um, 0.12 ns
# below 250 um). It is sized by the distance to its farthest load. Stronger buffers on all 70 tap
# nets, or a repeater beside each gate, loaded the tree or delayed the far gates: the ungated
# registers then came up to 0.25 ns later, or the bank read-data gates 0.38 ns late.
proc size_chain_buffer { buffer } {
  set output [[$buffer findITerm X] getNet]
  lassign [$buffer getLocation] buffer_x buffer_y
  set far 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, abs($x - $buffer_x) + abs($y - $buffer_y))}]
    }
  }
  set far [expr {double($far) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set name [expr {$far > 500 ? "sg13g2_buf_16" : ($far > 250 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
  if { [[$buffer getMaster] getName] != $name } {
    $buffer swapMaster [[ord::get_db] findMaster $name]
  }
}

# a net that can take a chain's first cell, or holds it already
proc room_for { key net } {
  set chain [dict get $::chains $key]
  set first [dict get $chain buffer]
  if { [llength [dict get $chain delay_cells]] > 0 } {
    set first [lindex [dict get $chain delay_cells] 0]
  }
  return [expr {[has_room $net] || [[$first findITerm A] getNet] == $net}]
}

# The tap and delays that bring the buffer's input to a wanted arrival: the latest tap net that
# is early enough and has room, then delay buffers for the rest.
proc choose_tap { key wanted } {
  set candidates [dict get $::chains $key candidates]
  set tap [expr {[llength $candidates] - 1}]
  for { set level 0 } { $level < [llength $candidates] } { incr level } {
    set net [lindex $candidates $level]
    set time [net_arrival $net clk]
    if { $time != "" && $time <= $wanted + 0.04 && [room_for $key $net] } {
      set tap $level
      break
    }
  }
  set time [net_arrival [lindex $candidates $tap] clk]
  set delays [expr {max(0, int(round(($wanted - $time) / $::delay_step)))}]
  dict set ::chains $key tap $tap
  dict set ::chains $key delays $delays
}

# the arrival that a chain is judged by, and the one it should have
proc chain_error { key } {
  set chain [dict get $::chains $key]
  set measured [mean_arrival [dict get $chain measured] clk]
  if { $measured == "" } {
    error "cts: no clk arrival below [[dict get $chain buffer] getName]"
  }
  if { [dict exists $chain references] } {
    set reference ""
    foreach pin [dict get $chain references] {
      set time [clock_arrival $pin clk]
      if { $reference == "" || $time < $reference } {
        set reference $time
      }
    }
    set wanted [expr {$reference - [dict get $chain offset]}]
  } else {
    set wanted [expr {$::register_target + [dict get $chain lead]}]
  }
  return [list $measured $wanted [expr {$measured - $wanted}]]
}

# Rounds of timing: each chain whose error exceeds the tolerance gets a new tap and delays for the
# arrival it lacks. The delay buffers come in steps of about 0.15 ns, so a chain that swings about
# its target keeps the best choice it met.
proc settle_chains { keys tolerance rounds } {
  foreach key $keys {
    if { [dict exists $::chains $key best] } {
      dict unset ::chains $key best
    }
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    legalize_and_time
    set changed 0
    foreach key $keys {
      set chain [dict get $::chains $key]
      lassign [chain_error $key] measured wanted error
      if { ![dict exists $chain best] || abs($error) < [lindex [dict get $chain best] 0] } {
        dict set ::chains $key best [list [expr {abs($error)}] [dict get $chain tap] [dict get $chain delays]]
      }
      if { abs($error) <= $tolerance } {
        continue
      }
      set buffer [dict get $chain buffer]
      set input [clock_arrival [get_pins [$buffer getName]/A] clk]
      set tap [dict get $chain tap]
      set delays [dict get $chain delays]
      choose_tap $key [expr {$input - $error}]
      if { [dict get $::chains $key tap] == $tap && [dict get $::chains $key delays] == $delays } {
        # the estimate repeats the choice: step by one delay buffer
        if { $error < 0 } {
          dict set ::chains $key delays [expr {$delays + 1}]
        } elseif { $delays > 0 } {
          dict set ::chains $key delays [expr {$delays - 1}]
        } elseif { $tap < [llength [dict get $chain candidates]] - 1 } {
          dict set ::chains $key tap [expr {$tap + 1}]
        } else {
          continue
        }
      }
      connect_chain $key
      incr changed
    }
    if { $changed == 0 } {
      break
    }
  }
  foreach key $keys {
    lassign [dict get $::chains $key best] error tap delays
    if { $tap != [dict get $::chains $key tap] || $delays != [dict get $::chains $key delays] } {
      dict set ::chains $key tap $tap
      dict set ::chains $key delays $delays
      connect_chain $key
    }
  }
  legalize_and_time
}

# The rounds above can leave a chain well off its target: a chain whose best choice was taken on
# a full tap net moves up to an earlier one, and the others' moves change its tap's load. A last
# pass keeps every chain on its tap and steps its delay buffers alone (u_output_formatter's entry
# gates were left 0.35 ns early without it). A chain within half a delay buffer of its target is
# left alone, since a step would only move it to the other side; a chain that is late with no delay
# buffer left moves one tap up. Each chain ends on the best choice that the pass met.
proc trim_chains { keys tolerance rounds } {
  set half [expr {max($tolerance, $::delay_step / 2)}]
  set best {}
  for { set round 0 } { $round <= $rounds } { incr round } {
    set changed 0
    foreach key $keys {
      set chain [dict get $::chains $key]
      lassign [chain_error $key] measured wanted error
      set delays [dict get $chain delays]
      set tap [dict get $chain tap]
      if { ![dict exists $best $key] || abs($error) < [lindex [dict get $best $key] 0] } {
        dict set best $key [list [expr {abs($error)}] $tap $delays]
      }
      if { abs($error) <= $half || $round == $rounds } {
        continue
      }
      set wanted_delays [expr {$delays - int(round($error / $::delay_step))}]
      if { $wanted_delays < 0 } {
        if { $tap >= [llength [dict get $chain candidates]] - 1 || \
             ![has_room [lindex [dict get $chain candidates] [expr {$tap + 1}]]] } {
          continue
        }
        dict set ::chains $key tap [expr {$tap + 1}]
        set wanted_delays 0
      }
      dict set ::chains $key delays $wanted_delays
      connect_chain $key
      incr changed
    }
    if { $changed == 0 } {
      break
    }
    legalize_and_time
  }
  set restored 0
  foreach key $keys {
    lassign [dict get $best $key] error tap delays
    if { $tap != [dict get $::chains $key tap] || $delays != [dict get $::chains $key delays] } {
      dict set ::chains $key tap $tap
      dict set ::chains $key delays $delays
      connect_chain $key
      incr restored
    }
  }
  if { $restored > 0 } {
    legalize_and_time
  }
  set worst 0.0
  foreach key $keys {
    lassign [chain_error $key] measured wanted error
    if { abs($error) > abs($worst) } {
      set worst $error
    }
  }
  puts [format "cts: chains trimmed in %d rounds, %d set back to their best, worst error %.3f ns" $round $restored $worst]
}

# Fanout of the clock nets
# Liberty's fanout limit of 8 holds on clock nets too. Two kinds of net broke it at the tree stage
# of commit 8d1f72c: the trunk's end, on which 22 tap chains had found no room lower down (28
# loads), and the root net of the largest gated tree (u_lane_a.u_line_gate), to which the tree
# builder hung its 32 leaf-level buffers directly. The loads of such a net, but for the planned
# branch and balancing buffers, are split by position into groups of at most 8, each behind a
# sg13g2_buf_8 at its centre; a chain whose first cell moved takes the new net as its tap. The
# chains are trimmed again afterwards.
proc split_clock_fanout { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    # a net whose groups are still too many for it is split again, its new buffers in groups
    for { set pass 0 } { 1 } { incr pass } {
      set loads {}
      set kept 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [regexp {^clkbuf_(branch|balance|root)_} [[$iterm getInst] getName]] } {
          incr kept
        } else {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $iterm $x $y]
        }
      }
      if { $kept + [llength $loads] <= 8 } {
        break
      }
      if { $kept >= 8 || $pass == 4 } {
        error "cts: [$net getName] has $kept planned loads and [llength $loads] others after $pass splits"
      }
      set groups [expr {int(ceil([llength $loads] / 8.0))}]
      # groups of neighbours: loads sorted along the longer side of their box
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set loads [lsort -integer -index $index $loads]
      set size [expr {int(ceil([llength $loads] / double($groups)))}]
      for { set group 0 } { $group < $groups } { incr group } {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if { [llength $members] == 0 } {
          continue
        }
        set name clkbuf_split_[incr ::split_count]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set sum_x 0
        set sum_y 0
        set moved {}
        foreach member $members {
          lassign $member iterm x y
          $iterm disconnect
          $iterm connect $output
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend moved [[$iterm getInst] getName]
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        # chains whose first cell moved tap the new net from now on
        dict for {key chain} $::chains {
          set first [dict get $chain buffer]
          if { [llength [dict get $chain delay_cells]] > 0 } {
            set first [lindex [dict get $chain delay_cells] 0]
          }
          if { [$first getName] in $moved } {
            set candidates [dict get $chain candidates]
            dict set ::chains $key candidates [lreplace $candidates [dict get $chain tap] [dict get $chain tap] $output]
          }
        }
      }
      puts "cts: [$net getName], [expr {$kept + [llength $loads]}] loads, split into $groups groups"
      incr split
    }
  }
  return $split
}

# whether registers drive a memory input, directly or through buffers
proc drives_memory { clock_pins } {
  foreach pin [lrange $clock_pins 0 7] {
    set pending [list [[[sta::sta_to_db_pin $pin] getInst] findITerm Q]]
    for { set depth 0 } { $depth < 4 && [llength $pending] > 0 } { incr depth } {
      set next {}
      foreach output $pending {
        if { $output == "NULL" || [$output getNet] == "NULL" } {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [[$inst getMaster] getType] == "BLOCK" } {
            return 1
          }
          if { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
            lappend next [$inst findITerm X]
          }
        }
      }
      set pending $next
    }
  }
  return 0
}

# clock gates and inverters
# A gate hangs on the builder's macro tree, a few levels above the registers beside it, since the
# builder counts it with the macros; its gate delay and the tree behind it put its registers
# anywhere from 0.3 ns before to 0.7 ns after the others. The out_clock register sits behind the
# clock inverter, 0.1 ns after the others. Each is moved up or down the tree, or delayed, so that
# the mean of its registers meets the target.
#
# The gates of the registers at the memories' address and data pins aim 0.10 ns after the target.
# The hold need at those pins is met by the memory clock's offset and one delay cell
# (sg13g2_dlygate4sd3_1, 0.25 ns at the fast corner), and the offset alone, capped by the skew
# limit, left them 0.01 ns short of the repair margin at the fast corner, so that most took a
# second cell. Launching them later widens the offset where it counts without moving the memory
# clock pins further from the latest register.
set gate_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set gate_tolerance 0.04
set memory_launch_lead 0.10
set cell_keys {}
set index 0
dict for {group root} $::clock_roots {
  foreach iterm [through_cells [[$root findITerm X] getNet]] {
    set inst [$iterm getInst]
    if { [output_net $inst] == "NULL" } {
      continue
    }
    set measured [clock_sinks [output_net $inst]]
    if { [llength $measured] == 0 } {
      puts "cts: [$inst getName] drives no register, left where it is"
      continue
    }
    set before [mean_arrival $measured clk]
    if { $before == "" } {
      error "cts: no clk arrival behind [$inst getName]"
    }
    set key cell_$index
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $gate_buffer clkbuf_gate_$index]
    set output [odb::dbNet_create $block clkbuf_gate_${index}_net]
    $output setSigType CLOCK
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    set lead 0.0
    if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] && [drives_memory $measured] } {
      set lead $memory_launch_lead
    }
    dict set ::chains $key [dict create buffer $buffer candidates [tree_ancestors $net] tap 0 delays 0 \
      delay_cells {} measured $measured cell [$inst getName] before $before lead $lead]
    # first guess: the tap buffer adds about what a tree buffer does
    set input [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clk]
    choose_tap $key [expr {$input - ($before - $::register_target - $lead) - 0.13}]
    connect_chain $key
    lappend cell_keys $key
    incr index
  }
}
settle_chains $cell_keys $gate_tolerance 6
trim_chains $cell_keys $gate_tolerance 6
foreach key $cell_keys {
  set chain [dict get $::chains $key]
  lassign [chain_error $key] measured wanted error
  puts [format "cts: %s on %s, %d levels above its first net and %d delay buffers, registers at %.3f ns, then %.3f, against %.3f" \
    [dict get $chain cell] [[dict get $chain buffer] getName] [dict get $chain tap] [dict get $chain delays] \
    [dict get $chain before] $measured $wanted]
}
global_connect
update_timing

# memory clock pins
# Each memory's clock pins get a chain of their own on the ungated tree above the control
# registers at its enable pins (memory_enable, write_enable, read_enable), which no gate drives,
# so that the pins arrive the planned offset before those registers: the offset comes off the
# memories' input hold need. The offset is set for the slow corner; built from buffers, it is
# about half at the fast corner.
set memory_offset 0.30
set offset_tolerance 0.04

# The skew limit of 0.6 ns over all sinks bounds the offset: a memory pin may come no earlier than
# 0.47 ns before the latest register. Setup repair, legalization and the hold sessions added
# 0.03 ns to the tree's skew, and routing adds more.
set skew_budget 0.47
set registers {}
dict for {group root} $::clock_roots {
  lappend registers {*}[clock_sinks [[$root findITerm X] getNet]]
}
lassign [arrival_window $registers] earliest_register latest_register
set earliest_memory [expr {$latest_register - $skew_budget}]
puts [format "cts: registers at %.3f to %.3f ns, memory clock pins no earlier than %.3f" \
  $earliest_register $latest_register $earliest_memory]

# the register behind a pin, through plain buffers
proc driving_register { iterm } {
  for { set step 0 } { $step < 8 } { incr step } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

set memory_pins {}
foreach entry $::memory_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
set memory_keys {}
set index 0
dict for {name iterms} $memory_pins {
  set macro [$block findInst $name]
  set references {}
  set leaf_net ""
  foreach pin {A_MEN A_WEN A_REN} {
    set register [driving_register [$macro findITerm $pin]]
    if { $register == "" } {
      error "cts: no register drives $name/$pin"
    }
    set register_clock [[$register findITerm CLK] getNet]
    if { [string match sg13g2_slgcp* [[[[driver_of $register_clock] getInst] getMaster] getName]] } {
      error "cts: the $pin register of $name is behind a clock gate"
    }
    lappend references [get_pins [$register getName]/CLK]
    set leaf_net $register_clock
  }
  set reference ""
  foreach pin $references {
    set time [clock_arrival $pin clk]
    if { $reference == "" || $time < $reference } {
      set reference $time
    }
  }

  set leaf_driver [[driver_of $leaf_net] getInst]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clk_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set measured {}
  foreach iterm $iterms {
    $iterm connect $net
    lappend measured [get_pins $name/[[$iterm getMTerm] getName]]
  }
  $buffer setPlacementStatus PLACED

  set target [expr {max(0.0, min($memory_offset, $reference - $earliest_memory))}]
  set key memory_$index
  dict set ::chains $key [dict create buffer $buffer candidates [tree_ancestors $leaf_net] tap 0 delays 0 \
    delay_cells {} measured $measured references $references offset $target cell $name]
  choose_tap $key [expr {$reference - $target - 0.13}]
  connect_chain $key
  lappend memory_keys $key
  incr index
}
settle_chains $memory_keys $offset_tolerance 6
trim_chains $memory_keys $offset_tolerance 6
global_connect
update_timing
# the procedures below read the keys; this script runs inside a procedure of the flow
set ::cell_keys $cell_keys
set ::memory_keys $memory_keys

proc report_memory_offsets { } {
  set worst ""
  foreach key $::memory_keys {
    set chain [dict get $::chains $key]
    lassign [chain_error $key] arrival wanted error
    set offset [expr {$wanted + [dict get $chain offset] - $arrival}]
    puts [format "cts: %s clocked by %s, %d levels above its control registers and %d delay buffers, at %.3f ns, offset %.3f ns (target %.3f)" \
      [dict get $chain cell] [[dict get $chain buffer] getName] [dict get $chain tap] [dict get $chain delays] \
      $arrival $offset [dict get $chain offset]]
    if { $worst == "" || $offset < $worst } {
      set worst $offset
    }
  }
  puts [format "cts: least memory clock offset %.3f ns" $worst]
}

proc report_tree { step } {
  update_timing
  set mouth [[[ord::get_db_block] findInst clkbuf_branch_muxes] findITerm A]
  set sinks [clock_sinks [$mouth getNet]]
  lassign [arrival_window $sinks] earliest latest
  puts [format "cts: %s, clk at %d sinks below the trunk, memory pins included, %.3f to %.3f ns, skew %.3f ns" \
    $step [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
  set worst 0.0
  set worst_cell none
  foreach key $::cell_keys {
    lassign [chain_error $key] measured wanted error
    if { abs($error) > abs($worst) } {
      set worst $error
      set worst_cell [dict get $::chains $key cell]
    }
  }
  puts [format "cts: %s, worst gate chain error %.3f ns (%s)" $step $worst $worst_cell]
}

set ::split_count 0
if { [split_clock_fanout] > 0 } {
  legalize_and_time
  trim_chains $::cell_keys $gate_tolerance 6
  trim_chains $::memory_keys $offset_tolerance 6
}
report_memory_offsets
report_tree "tree built"

# setup repair after the tree; hold is repaired in sessions of one corner each (flow/hold.tcl)
repair_timing_helper -setup
detailed_placement
report_tree "after setup repair"

# The repair resizes and buffers cells around the chains, and its legalization moves their cells:
# the chains are trimmed again on the repaired placement, the gates first, then the memory pins.
trim_chains $::cell_keys $gate_tolerance 6
trim_chains $::memory_keys $offset_tolerance 6
for { set pass 0 } { [split_clock_fanout] > 0 } { incr pass } {
  if { $pass == 3 } {
    error "cts: a clock net is still above the fanout limit after three splits"
  }
  legalize_and_time
  trim_chains $::cell_keys $gate_tolerance 6
  trim_chains $::memory_keys $offset_tolerance 6
}
global_connect
report_memory_offsets
report_tree "chains trimmed again"
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold

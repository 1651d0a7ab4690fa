# Each net that clears registers asynchronously from a pad or a logic cell gets a planned tree here,
# before timing repair. Left to repair_design, these nets became chains of up to ten sg13g2_buf_1
# with 0.74 ns of slew at the reset pins. The tree starts with a sg13g2_buf_4 beside its source and
# a trunk to the middle of its pins, then branches by place. Every buffer drives 8 pins at most (the
# Liberty fanout limit): sg13g2_buf_2 leaves over 250 um at most, sg13g2_buf_8 branches, or
# sg13g2_buf_16 where a branch's wire passes 800 um, and a sg13g2_buf_8 every 400 um of a longer
# wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::reset_leaf_fanout 8
set ::reset_leaf_span [expr {250 * $dbu}]
set ::reset_branch_fanout 8
set ::reset_repeat [expr {400 * $dbu}]
set ::reset_buf_2 [[ord::get_db] findMaster sg13g2_buf_2]
set ::reset_buf_4 [[ord::get_db] findMaster sg13g2_buf_4]
set ::reset_buf_8 [[ord::get_db] findMaster sg13g2_buf_8]
set ::reset_buf_16 [[ord::get_db] findMaster sg13g2_buf_16]

proc reset_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc reset_is_buffer { inst } {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc reset_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# groups of items {x y iterm}, at most size in each and, where span is given, within span
# (half perimeter), by halving the longer side of their box
proc reset_groups { items size span } {
  set count [llength $items]
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if { $count <= $size && ($span == "" || $count == 1 || $dx + $dy <= $span) } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set split [expr {max(1, $count * ($groups / 2) / $groups)}]
  return [concat [reset_groups [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
    [reset_groups [lrange $sorted $split end] $size $span]]
}

proc reset_add_buffer { master name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  return $inst
}

# connects an item to a net driven from a point, with a repeater every reset_repeat along the
# way, vertical leg first
proc reset_connect { net x0 y0 item prefix } {
  lassign $item x1 y1 iterm
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / double($::reset_repeat))))}]
  for { set step 1 } { $step < $steps } { incr step } {
    set travelled [expr {$length * $step / $steps}]
    set vertical [expr {abs($y1 - $y0)}]
    if { $travelled <= $vertical } {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $travelled}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($travelled - $vertical)}]
      set y $y1
    }
    set repeater [reset_add_buffer $::reset_buf_8 ${prefix}_repeater_$::reset_repeaters \
      [expr {int($x)}] [expr {int($y)}]]
    incr ::reset_repeaters
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $iterm connect $net
}

# reset roots
# A root is the first driver up from a RESET_B or SET_B pin that is neither a buffer nor a tie
# cell.
set reset_pins {}
foreach inst [$block getInsts] {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver [reset_driver $net]
    while { $driver != "" && [reset_is_buffer [$driver getInst]] } {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [reset_driver $net]
    }
    if { $driver == "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    dict incr reset_pins [$net getName]
  }
}
# Synthesis can rebuild a domain reset that also feeds synchronous clears, and the floorplan's
# buffer removal can then leave its net under a generated name. Such a reset is found as the
# nearest root below its synchronizer's last stage, and takes the domain reset's name once the
# tree replaces its buffers.
proc reset_root_below { start roots } {
  set level [list $start]
  for { set depth 0 } { $depth < 4 && [llength $level] > 0 } { incr depth } {
    set next {}
    foreach net $level {
      if { [dict exists $roots [$net getName]] } {
        return $net
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
  }
  return "NULL"
}

set root_names {}
set synchronizers {
  core_rst_n u_clock_control.u_core_reset.stage_2
  datapath_rst_n u_clock_control.u_datapath_reset.stage_2
  adc_rst_n u_clock_control.u_adc_reset.stage_2
  div2_rst_n u_clock_control.u_div2_reset.stage_2
}
foreach name {rst_n_core core_rst_n datapath_rst_n adc_rst_n div2_rst_n} {
  set net [$block findNet $name]
  if { $net == "NULL" && [dict exists $synchronizers $name] } {
    set stage [$block findNet [dict get $synchronizers $name]]
    if { $stage != "NULL" } {
      set net [reset_root_below $stage $reset_pins]
    }
  }
  if { $net == "NULL" } {
    error "reset_tree: no net $name"
  }
  set driver [reset_driver $net]
  while { $driver != "" && [reset_is_buffer [$driver getInst]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [reset_driver $net]
  }
  if { ![dict exists $reset_pins [$net getName]] } {
    error "reset_tree: no reset pin on $name"
  }
  if { [$net getName] != $name } {
    dict set root_names [$net getName] $name
  }
}

set tree_cells 0
set held {}
dict for {root_name pin_count} $reset_pins {
  set root_net [$block findNet $root_name]
  set source [reset_driver $root_net]

  # loads below any buffers that synthesis or repair left
  set sinks {}
  set buffers {}
  set nets [list $root_net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [reset_is_buffer $inst] } {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst [lreverse $buffers] {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  if { [dict exists $root_names $root_name] } {
    set synthesized_name $root_name
    set root_name [dict get $root_names $root_name]
    if { [$block findNet $root_name] != "NULL" || ![$root_net rename $root_name] } {
      error "reset_tree: the root of $root_name cannot take its name"
    }
    puts "reset_tree: root net $synthesized_name renamed $root_name"
  }

  # levels, sinks first, up to one buffer at the middle
  set prefix reset_tree_[regsub -all {[^A-Za-z0-9]+} $root_name _]
  set ::reset_repeaters 0
  set items [lmap iterm $sinks {concat [reset_point $iterm] [list $iterm]}]
  set level 1
  while { $level == 1 || [llength $items] > 1 } {
    set next {}
    set index 0
    if { $level == 1 } {
      set groups [reset_groups $items $::reset_leaf_fanout $::reset_leaf_span]
    } else {
      set groups [reset_groups $items $::reset_branch_fanout ""]
    }
    foreach group $groups {
      set centre_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      # the buffer goes to the member nearest the centre, which lies in a placeable area
      set best ""
      foreach item $group {
        lassign $item x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if { $best == "" || $distance < $best } {
          set best $distance
          lassign $item point_x point_y
        }
      }
      set wire 0
      foreach item $group {
        lassign $item x y
        incr wire [expr {min(abs($x - $point_x) + abs($y - $point_y), $::reset_repeat)}]
      }
      if { $level == 1 } {
        set master $::reset_buf_2
      } elseif { $wire <= 800 * $dbu } {
        set master $::reset_buf_8
      } else {
        set master $::reset_buf_16
      }
      set inst [reset_add_buffer $master ${prefix}_${level}_$index $point_x $point_y]
      foreach item $group {
        reset_connect [[$inst findITerm X] getNet] $point_x $point_y $item $prefix
      }
      lappend next [list $point_x $point_y [$inst findITerm A]]
      incr index
    }
    set items $next
    incr level
  }

  # source buffer beside the source, inside the core, and the trunk to the middle
  lassign [reset_point $source] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::reset_buf_4 getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::reset_buf_4 getHeight])}]
  set root [reset_add_buffer $::reset_buf_4 ${prefix}_source $x $y]
  [$root findITerm A] connect $root_net
  reset_connect [[$root findITerm X] getNet] $x $y [lindex $items 0] $prefix

  # Repair leaves the tree as built: its cells, its source net and every net of its own that
  # drives only its own buffers are dont_touch. The leaf nets stay free, so that hold repair can
  # still delay a single removal endpoint.
  lappend held $root_net
  set cells {}
  foreach inst [$block getInsts] {
    if { ![string match ${prefix}_* [$inst getName]] } {
      continue
    }
    dict incr cells [[$inst getMaster] getName]
    lappend held $inst
    set net [[$inst findITerm X] getNet]
    set inner 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && ![string match ${prefix}_* [[$iterm getInst] getName]] } {
        set inner 0
      }
    }
    if { $inner } {
      lappend held $net
    }
  }
  incr tree_cells [tcl::mathop::+ {*}[dict values $cells]]
  puts "reset_tree: $root_name, $pin_count reset pins, [llength $sinks] loads, [expr {$level - 1}] levels\
    below the trunk, $::reset_repeaters repeaters, [llength $buffers] buffers removed,\
    [join [lmap {master count} $cells {string cat "$count $master"}] {, }]"
}
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
utl::metric_int "globalplace__design__instance__count__reset_tree" $tree_cells

# estimated slew at every load of the trees
estimate_parasitics -placement
dict for {root_name pin_count} $reset_pins {
  if { [dict exists $root_names $root_name] } {
    set root_name [dict get $root_names $root_name]
  }
  set worst 0.0
  set nets [list [$block findNet $root_name]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
      if { [reset_is_buffer $inst] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  puts [format "reset_tree: %s, worst slew %.3f ns (placement estimate)" $root_name $worst]
}

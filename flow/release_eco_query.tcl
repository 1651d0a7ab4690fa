# queries and wiring helpers of flow/release_eco.tcl and flow/release_eco_route.tcl

# the one register whose instance name begins with the RTL's register name
proc eco_register { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "$name\$" [$inst getName]] == 0 && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "release_eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# Liberty function of an output pin as a Tcl expression over the array in()
proc eco_function { master pin } {
  set port [lindex [get_lib_pins "$master/$pin"] 0]
  if { $port == "" } {
    error "release_eco: no Liberty pin $master/$pin"
  }
  set text [$port function]
  if { $text == "" || ![regexp {^[A-Za-z0-9_!*+^()& |]+$} $text] } {
    error "release_eco: cannot read the function '$text' of $master/$pin"
  }
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$in(\1)} text
  return [string map {* " && " + " || " & " && " | " || "} $text]
}

# Nets that carry, as a function of the state registers alone, "state is idle" or its
# complement. The registers are named by a glob with their bit in brackets; every gate whose
# inputs all lie in the registers' fan-out cone is evaluated on all their codes.
proc eco_busy_nets { pattern idle_code } {
  set block [ord::get_db_block]
  set bits {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]
         && [regexp {\[(\d+)\\?\]} [$inst getName] -> bit] } {
      dict set bits $bit [[$inst findITerm Q] getNet]
    }
  }
  set width [dict size $bits]
  if { $width == 0 || $width > 5 } {
    error "release_eco: $width state registers match $pattern"
  }
  set codes [expr {1 << $width}]
  set truth {}
  dict for {bit net} $bits {
    set table 0
    for { set code 0 } { $code < $codes } { incr code } {
      if { ($code >> $bit) & 1 } {
        set table [expr {$table | (1 << $code)}]
      }
    }
    dict set truth $net $table
  }

  set frontier [dict keys $truth]
  for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if { ![$load isInputSignal] || [$master isSequential] || [$master isBlock] } {
          continue
        }
        set outputs {}
        set known 1
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] } {
            lappend outputs $iterm
          } elseif { [$iterm isInputSignal] && ![dict exists $truth [$iterm getNet]] } {
            set known 0
          }
        }
        if { !$known || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] == "NULL" } {
          continue
        }
        set output [lindex $outputs 0]
        if { [dict exists $truth [$output getNet]] } {
          continue
        }
        set function [eco_function [$master getName] [[$output getMTerm] getName]]
        set table 0
        for { set code 0 } { $code < $codes } { incr code } {
          array unset in
          foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] } {
              set in([[$iterm getMTerm] getName]) [expr {([dict get $truth [$iterm getNet]] >> $code) & 1}]
            }
          }
          if { [expr $function] } {
            set table [expr {$table | (1 << $code)}]
          }
        }
        dict set truth [$output getNet] $table
        lappend next [$output getNet]
      }
    }
    set frontier $next
  }

  set idle_table [expr {1 << $idle_code}]
  set busy_table [expr {((1 << $codes) - 1) ^ $idle_table}]
  set idle {}
  set busy {}
  dict for {net table} $truth {
    if { $table == $idle_table } {
      lappend idle $net
    } elseif { $table == $busy_table } {
      lappend busy $net
    }
  }
  if { [llength $idle] + [llength $busy] == 0 } {
    error "release_eco: no net carries the idle state of $pattern"
  }
  puts "release_eco: [llength $idle] nets carry idle and [llength $busy] busy, of [dict size $truth]\
    nets in the cone of $pattern"
  return [list $idle $busy]
}

# centre of an instance or a pin, in dbu
proc eco_centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco_distance { a b } {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Complete, unused spare clusters as scripts/check_spares.tcl counts them: every cell of the set,
# placed, each input on a tie cell. Returns index -> {centre cells}.
proc eco_free_clusters { } {
  set block [ord::get_db_block]
  set clusters {}
  foreach inst [$block getInsts] {
    if { [regexp {^spare_(\d+)_} [$inst getName] -> index] } {
      dict lappend clusters $index $inst
    }
  }
  set wanted {sg13g2_nand2_* 1 sg13g2_nor2_* 1 sg13g2_inv_* 1 sg13g2_mux2_* 1 sg13g2_buf_* 1 sg13g2_dfrbpq_* 2}
  set free {}
  dict for {index insts} $clusters {
    set complete 1
    foreach {pattern count} $wanted {
      set found 0
      foreach inst $insts {
        if { [string match $pattern [[$inst getMaster] getName]] } {
          incr found
        }
      }
      if { $found < $count } {
        set complete 0
      }
    }
    set x0 ""
    foreach inst $insts {
      if { ![$inst isPlaced] } {
        set complete 0
      }
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set tied 0
        if { [$iterm getNet] != "NULL" } {
          foreach driver [[$iterm getNet] getITerms] {
            if { [$driver isOutputSignal]
                 && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
              set tied 1
            }
          }
        }
        if { !$tied } {
          set complete 0
        }
      }
      set box [$inst getBBox]
      if { $x0 == "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if { $complete } {
      dict set free $index [list [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] $insts]
    }
  }
  return $free
}

# farthest sample of a box of the core from the nearest of the centres, in dbu
proc eco_farthest { centres x0 y0 x1 y1 step } {
  set worst 0.0
  for { set x $x0 } { $x <= $x1 } { set x [expr {$x + $step}] } {
    for { set y $y0 } { $y <= $y1 } { set y [expr {$y + $step}] } {
      set nearest 1e18
      foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if { $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $worst } {
        set worst $nearest
      }
    }
  }
  return $worst
}

# The cluster nearest to the register and to a pin of a state net, among those whose use leaves
# every point of the core within ECO_SPARE_REACH of a free cluster, and the state net nearest it.
# Returns {cluster mux state_net state_is_idle}.
proc eco_choose { register idle busy } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_SPARE_REACH) * $dbu}]
  set step [expr {5.0 * $dbu}]
  set margin [expr {$step / sqrt(2.0)}]
  set core [$block getCoreArea]
  set target [eco_centre [[$register findITerm D] getBBox]]

  set pins {}
  foreach net [concat $idle $busy] {
    foreach iterm [$net getITerms] {
      lappend pins [list $net [eco_centre [$iterm getBBox]]]
    }
  }

  set free [eco_free_clusters]
  set ranked {}
  dict for {index cluster} $free {
    lassign $cluster centre insts
    set nearest ""
    foreach pin $pins {
      set distance [eco_distance $centre [lindex $pin 1]]
      if { $nearest == "" || $distance < [lindex $nearest 1] } {
        set nearest [list [lindex $pin 0] $distance]
      }
    }
    lappend ranked [list $index [expr {[eco_distance $centre $target] + [lindex $nearest 1]}] \
      [lindex $nearest 0]]
  }
  set ranked [lsort -real -index 1 $ranked]

  foreach entry $ranked {
    lassign $entry index cost net
    set centres {}
    dict for {other cluster} $free {
      if { $other != $index } {
        lappend centres [lindex $cluster 0]
      }
    }
    # Only points within reach of the cluster can lose their nearest one.
    lassign [lindex [dict get $free $index] 0] cx cy
    set worst [eco_farthest $centres [expr {max([$core xMin], $cx - $reach - $step)}] \
      [expr {max([$core yMin], $cy - $reach - $step)}] [expr {min([$core xMax], $cx + $reach + $step)}] \
      [expr {min([$core yMax], $cy + $reach + $step)}] $step]
    set bound [expr {($worst + $margin) / $dbu}]
    if { $bound > $::env(ECO_SPARE_REACH) } {
      puts [format "release_eco: cluster %s (%.1f um) would leave a point %.1f um from a free cluster" \
        $index [expr {$cost / $dbu}] $bound]
      continue
    }
    set mux ""
    foreach inst [lindex [dict get $free $index] 1] {
      if { [string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
        set mux $inst
      }
    }
    puts [format "release_eco: cluster %s, %.1f um from the register and a state pin; farthest core\
      point near it %.1f um from a free cluster after its use" $index [expr {$cost / $dbu}] $bound]
    return [list $index $mux $net [expr {[lsearch -exact $idle $net] >= 0}]]
  }
  error "release_eco: no spare cluster can be used within the reach of ECO_SPARE_REACH"
}

# A net held as special wiring: its shapes copied onto special wires, its own wiring untouched.
proc eco_hold_net { net } {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] \
          [expr {[$box yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  $net setSpecial
}

# The patches of each held net's wiring (RECT in the DEF's routing), which the path iterator of
# eco_hold_net does not return, onto its special wiring as well.
proc eco_hold_patches { def held } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $def]
  set in_nets 0
  set swire ""
  set patches 0
  while { [gets $file line] >= 0 } {
    if { !$in_nets } {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if { [regexp {^END NETS} $line] } {
      break
    }
    if { [regexp {^\s*- (\S+)} $line -> name] } {
      set swire ""
      if { [dict exists $held $name] } {
        set swire [lindex [[dict get $held $name] getSWires] 0]
      }
    }
    if { $swire != "" && [regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
         $line -> layer x y x0 y0 x1 y1] } {
      set tech_layer [$tech findLayer $layer]
      if { $tech_layer == "NULL" } {
        error "release_eco: no layer $layer in the patch '$line'"
      }
      odb::dbSBox_create $swire $tech_layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
        [expr {$y + $y1}] NONE
      incr patches
    }
  }
  close $file
  return $patches
}

# Route guides of the changed nets, drawn here rather than by the global router: it counts the held
# wiring as blockage and then takes the shortest way over a memory. A net whose pins lie on both
# sides of a row of memories gets a corridor through the gap between them nearest its pins.
proc eco_guides { nets margin_um layer_names } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {int($margin_um * [$block getDbUnitsPerMicron])}]
  set layers [lmap name $layer_names { $tech findLayer $name }]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net $nets {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [eco_centre [$iterm getBBox]]
    }
    set ys [lsort -real [lmap point $points { lindex $point 1 }]]
    set low [lindex $ys 0]
    set high [lindex $ys end]
    # the memories wholly between the lowest and the highest pin: one row
    set row {}
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if { $y0 > $low && $y1 < $high } {
        lappend row $macro
      }
    }
    set boxes {}
    if { [llength $row] == 0 } {
      set xs [lsort -real [lmap point $points { lindex $point 0 }]]
      lappend boxes [list [expr {[lindex $xs 0] - $margin}] [expr {$low - $margin}] \
        [expr {[lindex $xs end] + $margin}] [expr {$high + $margin}]]
    } else {
      set row_low [tcl::mathfunc::min {*}[lmap macro $row { lindex $macro 1 }]]
      set row_high [tcl::mathfunc::max {*}[lmap macro $row { lindex $macro 3 }]]
      set mean 0.0
      foreach point $points {
        set mean [expr {$mean + [lindex $point 0] / [llength $points]}]
      }
      # gaps between the row's memories
      set row [lsort -integer -index 0 $row]
      set gap ""
      for { set i 1 } { $i < [llength $row] } { incr i } {
        set left [lindex $row [expr {$i - 1}] 2]
        set right [lindex $row $i 0]
        if { $right > $left && ($gap == "" || abs(($left + $right) / 2.0 - $mean)
             < abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $mean)) } {
          set gap [list $left $right]
        }
      }
      if { $gap == "" } {
        error "release_eco: no gap in the row of memories under [$net getName]"
      }
      # Every box keeps the margin from the memories too: their edges carry supply pins on the
      # routing layers.
      lassign $gap gap_left gap_right
      set gap_left [expr {$gap_left + $margin}]
      set gap_right [expr {$gap_right - $margin}]
      foreach side {below above} {
        set xs {}
        set side_ys {}
        foreach point $points {
          if { ($side == "below" && [lindex $point 1] < $row_low) || ($side == "above" && [lindex $point 1] > $row_high) } {
            lappend xs [lindex $point 0]
            lappend side_ys [lindex $point 1]
          }
        }
        lappend xs $gap_left $gap_right
        set xs [lsort -real $xs]
        if { $side == "below" } {
          lappend boxes [list [expr {[lindex $xs 0] - $margin}] [expr {[tcl::mathfunc::min {*}$side_ys] - $margin}] \
            [expr {[lindex $xs end] + $margin}] [expr {$row_low - $margin}]]
        } else {
          lappend boxes [list [expr {[lindex $xs 0] - $margin}] [expr {$row_high + $margin}] \
            [expr {[lindex $xs end] + $margin}] [expr {[tcl::mathfunc::max {*}$side_ys] + $margin}]]
        }
      }
      lappend boxes [list $gap_left [expr {$row_low - 2 * $margin}] $gap_right [expr {$row_high + 2 * $margin}]]
    }
    $net clearGuides
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]] 0
      }
    }
    puts "release_eco: guides of [$net getName]: [llength $boxes] boxes on [join $layer_names {, }]"
  }
}

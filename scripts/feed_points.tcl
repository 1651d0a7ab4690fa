read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The point lies 1 um inside the strap's outer end, so that it is on the strap's own metal.
set inset [expr {1 * $dbu}]

proc side { x y } {
  set die [[ord::get_db_block] getDieArea]
  set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

# to 0.1 um, from database units
proc tenths { value } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$dbu / 10}]
  return [format %.1f [expr {floor(($value + $step / 2.0) / $step) / 10.0}]]
}

# pad cells, and each bond pad with the pad cell behind it
set pad_cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { [string match PAD* $type] && $type != "PAD_SPACER" } {
    lappend pad_cells $inst
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    puts "feed points: no net $net_name"
    exit 1
  }

  # supply pads of the net, by their bond pads
  set pads {}
  foreach iterm [$net getITerms] {
    set bond [$iterm getInst]
    if { [[$bond getMaster] getType] != "COVER" } {
      continue
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pad_side [side $x $y]
    set cell ""
    foreach inst $pad_cells {
      set cell_box [$inst getBBox]
      set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
      set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
      if { [side $cell_x $cell_y] != $pad_side } {
        continue
      }
      if { ($pad_side in {west east} && [$cell_box yMin] <= $y && $y <= [$cell_box yMax]) ||
           ($pad_side in {south north} && [$cell_box xMin] <= $x && $x <= [$cell_box xMax]) } {
        set cell $inst
      }
    }
    if { $cell == "" } {
      puts "feed points: bond pad [$bond getName] of $net_name has no pad cell"
      exit 1
    }
    lappend pads [list $pad_side [expr {$pad_side in {west east} ? $y : $x}] $cell]
  }
  if { [llength $pads] == 0 } {
    puts "feed points: no bond pad on $net_name"
    exit 1
  }

  # Straps of the core ring that run out across the pad row end inside the pad cells, on the pads'
  # own supply rail. The two nearest a pad, one on either side of its centre, feed the grid.
  set points {}
  foreach side_order {west north east south} {
    foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side_order]] {
      lassign $pad pad_side centre cell
      set cell_box [$cell getBBox]
      set before {}
      set after {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if { [$wire isVia] } {
            continue
          }
          set horizontal [expr {[$wire getDX] > [$wire getDY]}]
          if { $horizontal != ($pad_side in {west east}) } {
            continue
          }
          switch $pad_side {
            west {
              set end [$wire xMin]
              set inside [expr {[$cell_box xMin] <= $end && $end < [$cell_box xMax]}]
              set point [expr {$end + $inset}]
            }
            east {
              set end [$wire xMax]
              set inside [expr {[$cell_box xMin] < $end && $end <= [$cell_box xMax]}]
              set point [expr {$end - $inset}]
            }
            south {
              set end [$wire yMin]
              set inside [expr {[$cell_box yMin] <= $end && $end < [$cell_box yMax]}]
              set point [expr {$end + $inset}]
            }
            north {
              set end [$wire yMax]
              set inside [expr {[$cell_box yMin] < $end && $end <= [$cell_box yMax]}]
              set point [expr {$end - $inset}]
            }
          }
          if { !$inside } {
            continue
          }
          if { $pad_side in {west east} } {
            set line [expr {([$wire yMin] + [$wire yMax]) / 2.0}]
            set location [list $point $line]
          } else {
            set line [expr {([$wire xMin] + [$wire xMax]) / 2.0}]
            set location [list $line $point]
          }
          set strap [list [expr {abs($line - $centre)}] [[$wire getTechLayer] getName] {*}$location]
          if { $line < $centre } {
            lappend before $strap
          } else {
            lappend after $strap
          }
        }
      }
      if { [llength $before] == 0 || [llength $after] == 0 } {
        puts "feed points: $net_name pad [$cell getName] has no strap on one of its sides"
        exit 1
      }
      set nearest [list [lindex [lsort -real -index 0 $before] 0] [lindex [lsort -real -index 0 $after] 0]]
      foreach strap $nearest {
        lassign $strap distance layer x y
        lappend points "\[\"$layer\", [tenths $x], [tenths $y]\]"
      }
      puts "# $net_name, $pad_side side: pad [string map {\\ {}} [$cell getName]] at [tenths $centre] um"
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}

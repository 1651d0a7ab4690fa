# Spare-cell clusters on a grid, so that every point of the core, macros included, lies within
# 200 um of one. A cluster is a NAND2, a NOR2, an inverter, a MUX2, two flip-flops and a buffer,
# with every input on a tie cell. Clusters that fall on a bank go to the nearest back strip or
# channel. One in a back strip is fixed on a strip row, and the strip's blockage is cut around it,
# because the legalizer counts a site under a hard blockage as outside the rows.
set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_core [$::spare_block getCoreArea]
set block $::spare_block
set dbu $::spare_dbu
set core $::spare_core

# cells of a cluster, with the tie cell for each input pin
set ::spare_cells {
  nand2 sg13g2_nand2_1 {A 0 B 0}
  nor2 sg13g2_nor2_1 {A 0 B 0}
  inverter sg13g2_inv_1 {A 0}
  buffer sg13g2_buf_1 {A 0}
  mux2 sg13g2_mux2_1 {A0 0 A1 0 S 1}
  flop_0 sg13g2_dfrbpq_1 {D 1 CLK 1 RESET_B 1}
  flop_1 sg13g2_dfrbpq_1 {D 1 CLK 1 RESET_B 1}
}

# Every macro is kept out with its halo, which flow/floorplan.tcl draws as four hard blockages
# around it. A hard blockage inside a macro's halo box is one of those; any other is a back strip.
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [expr {int(round($halo_x * $dbu))}]
set halo_y [expr {int(round($halo_y * $dbu))}]
set ::spare_halos {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::spare_halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
if { [llength $::spare_halos] == 0 } {
  error "spares: no macro in the design"
}
set ::spare_strips {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  set in_halo 0
  foreach rect $::spare_halos {
    lassign $rect x0 y0 x1 y1
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1 } {
      set in_halo 1
    }
  }
  if { !$in_halo } {
    lappend ::spare_strips $blockage
  }
}

proc spare_inside { x y rects } {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return $rect
    }
  }
  return ""
}

proc spare_rect { blockage } {
  set box [$blockage getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the back strip blockage under a point
proc spare_strip_at { x y } {
  foreach blockage $::spare_strips {
    if { [spare_inside $x $y [list [spare_rect $blockage]]] != "" } {
      return $blockage
    }
  }
  return ""
}

# replace a strip blockage by the pieces around a box
proc spare_cut_strip { blockage x0 y0 x1 y1 } {
  lassign [spare_rect $blockage] bx0 by0 bx1 by1
  set index [lsearch -exact $::spare_strips $blockage]
  set ::spare_strips [lreplace $::spare_strips $index $index]
  odb::dbBlockage_destroy $blockage
  foreach piece [list [list $bx0 $by0 $x0 $by1] [list $x1 $by0 $bx1 $by1] \
                      [list $x0 $by0 $x1 $y0] [list $x0 $y1 $x1 $by1]] {
    lassign $piece px0 py0 px1 py1
    if { $px1 > $px0 && $py1 > $py0 } {
      lappend ::spare_strips [odb::dbBlockage_create $::spare_block $px0 $py0 $px1 $py1]
    }
  }
}

# nearest point of the core that lies outside every macro halo
proc spare_legal_point { x y } {
  set halos $::spare_halos
  set core $::spare_core
  set dbu $::spare_dbu
  set margin [expr {5 * $dbu}]
  set candidates [list [list $x $y]]
  foreach rect $halos {
    lassign $rect x0 y0 x1 y1
    foreach point [list [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]] \
                        [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y]] {
      lappend candidates $point
    }
  }
  set best ""
  set best_distance 0
  foreach point $candidates {
    lassign $point px py
    if { $px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax] } {
      continue
    }
    if { [spare_inside $px $py $halos] != "" } {
      continue
    }
    set distance [expr {hypot($px - $x, $py - $y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "spares: no free place near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  return $best
}

# A row of a back strip that lies clear of the halos on both sides, nearest to y
proc spare_strip_row { strip y } {
  set block $::spare_block
  set halos $::spare_halos
  lassign [spare_rect $strip] x0 y0 x1 y1
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMin] > $x0 || [$box xMax] < $x1 } {
      continue
    }
    set clear 1
    foreach rect $halos {
      lassign $rect hx0 hy0 hx1 hy1
      if { [$box yMax] > $hy0 && [$box yMin] < $hy1 && $x1 > $hx0 && $x0 < $hx1 } {
        set clear 0
      }
    }
    if { $clear && ($best == "" ||
         abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)) } {
      set best $row
    }
  }
  if { $best == "" } {
    error "spares: no free row in the back strip at [expr {$y0 / $::spare_dbu}] um"
  }
  return $best
}

set ::spare_count 0
set ::spare_centres {}

proc spare_add_cluster { x y } {
  set block $::spare_block
  set dbu $::spare_dbu
  lassign [spare_legal_point $x $y] x y
  set x [expr {int(round($x))}]
  set y [expr {int(round($y))}]
  set strip [spare_strip_at $x $y]
  set index $::spare_count
  incr ::spare_count

  # tie cells: one for the gates, one for the mux select and the flops, eight loads at most
  set ties {}
  foreach tie {0 1} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "spare_${index}_tie_$tie"]
    set net [odb::dbNet_create $block "spare_${index}_low_$tie"]
    [$inst findITerm L_LO] connect $net
    lappend ties $inst $net
  }
  set cells [list [lindex $ties 0] [lindex $ties 2]]
  foreach {name master_name pins} $::spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "spare_${index}_$name"]
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [lindex $ties [expr {2 * $tie + 1}]]
    }
    lappend cells $inst
  }

  # The flip-flops are left free of dont_touch, because the tree builder stops on a dont_touch
  # register even when its clock is tied.
  foreach inst $cells {
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
  foreach {inst net} $ties {
    $net setDoNotTouch 1
  }

  # in a back strip: fixed, side by side on the row nearest the grid point
  if { $strip != "" } {
    set row [spare_strip_row $strip $y]
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [spare_rect $strip] strip_left strip_bottom strip_right strip_top
    set left [expr {max($strip_left, min($strip_right - $width, $x - $width / 2))}]
    set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site - 1) / $site) * $site}]
    if { $left + $width > $strip_right } {
      error "spares: no room for a cluster in the back strip at [expr {$y / $dbu}] um"
    }
    spare_cut_strip $strip $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
  } else {
    set left [expr {$x - 20 * $dbu}]
    foreach inst $cells {
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
  lappend ::spare_centres [list $x $y]
}

# regular grid, then more clusters where a point of the core is still too far from one
# The grid aims at 175 um on 20 um samples, so that neither the points between samples nor
# legalization moves come beyond 200 um.
set reach [expr {175 * $dbu}]
set pitch [expr {250 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
for { set line 0 } { $line < $lines } { incr line } {
  for { set column 0 } { $column < $columns } { incr column } {
    spare_add_cluster [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
      [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
  }
}

set step [expr {20 * $dbu}]
while { 1 } {
  set worst 0
  for { set x [$core xMin] } { $x <= [$core xMax] } { incr x $step } {
    for { set y [$core yMin] } { $y <= [$core yMax] } { incr y $step } {
      set nearest ""
      foreach centre $::spare_centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if { $nearest == "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $worst } {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  if { $worst <= $reach } {
    break
  }
  spare_add_cluster {*}$worst_point
}

puts [format "spares: %d clusters, farthest core point %.1f um from one" $::spare_count \
  [expr {$worst / $dbu}]]

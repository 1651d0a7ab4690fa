# A gap is a run of sites holding nothing but plain fill, outside macros and hard placement
# blockages (macro halos, back strips), which no cell may use.
set gap_limit 4

proc fail { message } {
  puts "check_decap: FAIL $message"
  exit 1
}

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  fail "no database (ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# occupied spans per row height, from every cell but plain fill
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![$master isCore] || [string match sg13g2_fill_* $name] } {
    continue
  }
  if { [string match sg13g2_decap_* $name] } {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
if { $decap_count == 0 } {
  fail "no decap cell in the database"
}

# sites that no cell may use: macros and hard placement blockages
set keep_outs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set gaps 0
set largest 0
set examples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_bottom [$box yMin]
  set row_top [$box yMax]
  set taken {}
  if { [dict exists $spans $row_bottom] } {
    set taken [dict get $spans $row_bottom]
  }
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if { $ky0 < $row_top && $ky1 > $row_bottom } {
      lappend taken [list $kx0 $kx1]
    }
  }
  set position [$box xMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span left right
    if { $right < [$box xMin] || $left > [$box xMax] } {
      continue
    }
    if { $left > $position } {
      set sites [expr {($left - $position) / $site}]
      if { $sites >= $gap_limit } {
        incr gaps
        if { [llength $examples] < 5 } {
          lappend examples [format "%d sites at (%.2f, %.2f)" $sites \
            [expr {double($position) / $dbu}] [expr {double($row_bottom) / $dbu}]]
        }
      }
      set largest [expr {max($largest, $sites)}]
    }
    set position [expr {max($position, min($right, [$box xMax]))}]
  }
}

set verdict PASS
if { $gaps > 0 } {
  set verdict FAIL
}
puts [format "check_decap: %s %d gaps of %d sites or more without decap (largest free gap %d sites); %d decap cells, %.0f um2" \
  $verdict $gaps $gap_limit $largest $decap_count $decap_area]
foreach example $examples {
  puts "  $example"
}
if { $verdict == "FAIL" } {
  exit 1
}

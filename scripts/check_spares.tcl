set limit 200.0
set sample 5.0

proc fail { message } {
  puts "check_spares: FAIL $message"
  exit 1
}

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  fail "no database (ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clusters by name: spare_<index>_<cell>
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_} [$inst getName] -> index] } {
    dict lappend clusters $index $inst
  }
}
if { ![info exists clusters] } {
  fail "no spare cells in the database"
}

# A cluster counts if it holds every cell of the set, placed, with each input on a tie cell.
set wanted {sg13g2_nand2_* 1 sg13g2_nor2_* 1 sg13g2_inv_* 1 sg13g2_mux2_* 1 sg13g2_buf_* 1 sg13g2_dfrbpq_* 2}
set centres {}
set incomplete 0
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
          if { [$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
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
    lappend centres [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
  } else {
    incr incomplete
    puts "check_spares: cluster $index is incomplete, untied or unplaced"
  }
}
if { [llength $centres] == 0 } {
  fail "no complete spare-cell cluster"
}

# farthest sample of the core from its nearest cluster
proc farthest { centres x_min y_min x_max y_max step } {
  set worst 0.0
  set worst_point {}
  for { set x $x_min } { $x <= $x_max + 1e-6 } { set x [expr {$x + $step}] } {
    for { set y $y_min } { $y <= $y_max + 1e-6 } { set y [expr {$y + $step}] } {
      set nearest 1e12
      foreach {cx cy} $centres {
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if { $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $worst } {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [list $worst $worst_point]
}

set core [$block getCoreArea]
lassign [farthest $centres [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}] $sample] worst point

# A point of the core lies within half a sample diagonal of a sample, so this bounds every point.
set bound [expr {$worst + $sample / sqrt(2.0)}]
set verdict PASS
if { $bound > $limit } {
  set verdict FAIL
}
puts [format "check_spares: %s %d complete clusters (%d incomplete), farthest core point %.1f um from a cluster near (%.0f, %.0f) um, limit %.0f um" \
  $verdict [expr {[llength $centres] / 2}] $incomplete $bound {*}$point $limit]
if { $verdict == "FAIL" } {
  exit 1
}

source [file join [file dirname [file normalize [info script]]] antenna_diodes.tcl]
# The routed database is saved before any repair, so that a failed repair does not cost the route.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Antenna repair after detailed routing
# Decap fills every gap of four sites or more, so the diodes go where plain fill cells stood and
# where decap beside a violating gate is taken out. Decap goes back into what the diodes leave
# before the router runs again.
set block [ord::get_db_block]
set fill_removed 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "antenna: $fill_removed plain fill cells taken out"

set report $::env(REPORTS_DIR)/5_2_antenna_violations.rpt
set round 0
while { [check_antennas -report_violating_nets -report_file $report] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  # decap within 10 um of each gate that breaks the rule
  set gates {}
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name] } {
      lappend gates $inst_name
    }
  }
  close $file
  if { [llength $gates] == 0 } {
    error "antenna: no gate read from $report"
  }
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set decaps [dict create]
  foreach inst [$block getInsts] {
    if { [string match DECAP_* [$inst getName]] } {
      dict lappend decaps [expr {[[$inst getBBox] yMin] / $row_height}] $inst
    }
  }
  set decap_removed 0
  foreach name [lsort -unique $gates] {
    # the report leaves out the escapes of bus indices that the database keeps
    set gate [$block findInst $name]
    if { $gate == "NULL" } {
      set gate [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { $gate == "NULL" } {
      error "antenna: no instance $name"
    }
    set box [$gate getBBox]
    set first_row [expr {([$box yMin] - $reach) / $row_height}]
    set last_row [expr {([$box yMax] + $reach) / $row_height}]
    for { set row $first_row } { $row <= $last_row } { incr row } {
      if { ![dict exists $decaps $row] } {
        continue
      }
      set kept {}
      foreach inst [dict get $decaps $row] {
        set decap [$inst getBBox]
        if { [$decap xMax] >= [$box xMin] - $reach && [$decap xMin] <= [$box xMax] + $reach } {
          odb::dbInst_destroy $inst
          incr decap_removed
        } else {
          lappend kept $inst
        }
      }
      dict set decaps $row $kept
    }
  }
  puts "antenna: round $round, [llength [lsort -unique $gates]] gates, $decap_removed decap cells taken out"

  # with margin, so that the rerouted nets do not break the rule again in the next round
  repair_antennas_with_held_nets -ratio_margin 30
  filler_placement -prefix DECAP_ $::env(DECAP_FILL_CELLS)
  global_connect
  check_placement
  detailed_route {*}$::all_args
  incr round
}
set diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
    incr diodes
  }
}
utl::metric_int "antenna_diodes_count" $diodes
puts "antenna: $round repair rounds, $diodes diodes in the design"
source [file join [file dirname [file normalize [info script]]] route_markers.tcl]

# markers left by the last antenna round
# The router can end a round with a few shorts that it has carried through its last iterations.
# Their signal nets lose their wires and are routed again from their guides, twice at most.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for { set attempt 1 } { $attempt <= 2 } { incr attempt } {
  set nets [route_marker_nets $report]
  if { [llength $nets] == 0 } {
    break
  }
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "antenna: wires of [$net getName] taken out for a marker"
  }
  detailed_route {*}$::all_args
}
route_markers_none $report antenna

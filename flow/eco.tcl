utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set ::eco_edits [file join [file dirname [file normalize [info script]]] eco_edits.tcl]
source [file join [file dirname [file normalize [info script]]] route_markers.tcl]
source [file join [file dirname [file normalize [info script]]] antenna_diodes.tcl]
file delete -force $::env(REPORTS_DIR)/6_eco_drc.rpt

# constraints, wire estimates and routing layers of the flow
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The port nets run from the pads' outside pins to the bond pads: a buffer there would sit
# outside the pad ring.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" } {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# The router can stop on a pin that has no access point inside its window (DRT-1231), on a net
# that it found routed. That net's wires are taken out as well, and the route starts again.
proc route_detailed { arguments } {
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$arguments } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set cleared 0
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] taken out for $pin"
        incr cleared
      }
    }
    if { $cleared == 0 } {
      error $message
    }
  }
  error "eco: detailed routing failed three times"
}

# Fill and decap come out for the new and resized cells, and every gap is filled again below.
remove_fillers

# state before the edits
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# edits
# The edit list calls the procedures of flow/eco_edits.tcl; the nets whose pins they change are
# routed again below. The query that wrote it (flow/eco_find.sh) timed it one corner and mode a
# session.
# The edits' nets are timed from their Steiner trees: the resizer's commands would take the global
# routes that the router builds from the stored routing, which it cannot do for every net of a
# routed design (GRT-0703). They select that source on any routed design, so the check for routing
# answers no while the edits run.
global_route -start_incremental
est::set_parasitics_src placement
rename design_is_routed design_is_routed_check
proc design_is_routed { args } {
  return 0
}
source $::eco_edits
source $::env(ECO_EDITS)
rename design_is_routed ""
rename design_is_routed_check design_is_routed

# placement of the new and resized cells
# Every other cell is locked, so that the legalizer leaves it where it was routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# decap into every gap, ahead of the router, as flow/decap.tcl places it
filler_placement -prefix DECAP_ $::env(DECAP_FILL_CELLS)

# cells changed by the edits, listed for the record of the ECO
set file [open $::env(REPORTS_DIR)/eco_changes.txt w]
set changed {}
set counts {added 0 resized 0 moved 0 removed 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  } elseif { ![dict exists $masters $name] } {
    puts $file "added $name $master"
    dict incr counts added
  } elseif { [dict get $masters $name] != $master } {
    puts $file "resized $name [dict get $masters $name] $master"
    dict incr counts resized
  } elseif { [dict get $locations $name] != [$inst getLocation] } {
    puts $file "moved $name"
    dict incr counts moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
foreach name [dict keys $masters] {
  if { [$block findInst $name] == "NULL" } {
    puts $file "removed $name [dict get $masters $name]"
    dict incr counts removed
  }
}

# nets to reroute
# A net is rerouted when a pin joined or left it, or when a cell on it was added, resized or moved.
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name]
       != [lsort [lmap iterm [$net getITerms] { $iterm getName }]]) } {
    dict set changed $name $net
  }
}

# Nets on memory pins that lie on a gcell edge are rerouted as well. The router can find such a
# pin in the window below the edge and its access points only in the window above it, and stops
# there (DRT-1231). In this floorplan every pin of two of the banks lies on an edge.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set box [$iterm getBBox]
    if { $net != "NULL" && ![$net isSpecial] && ([$box xMin] in $grid_x || [$box xMax] in $grid_x
         || [$box yMin] in $grid_y || [$box yMax] in $grid_y) } {
      dict set changed [$net getName] $net
    }
  }
}

foreach name [dict keys $eco::changed] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  puts $file "rerouted $name"
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
dict for {change count} $counts {
  utl::metric_integer "eco__instance__count__$change" $count
}
utl::metric_integer "eco__net__count__rerouted" [dict size $changed]
puts "eco: cells [join [lmap {change count} $counts { list $count $change }] {, }];\
  [dict size $changed] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach net [dict values $changed] {
  if { [llength [$net getGuides]] == 0 } {
    error "eco: net [$net getName] has no route guide"
  }
}

# detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
route_detailed $route_args

# antennas
# As in flow/antenna.tcl, the diodes take the places of the plain fill cells between the decap.
# The repair takes a ratio margin of 20%, so that a second round is seldom needed.
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
set round 0
while { [check_antennas] && $round < $::env(ECO_ANTENNA_ROUNDS) } {
  repair_antennas_with_held_nets -ratio_margin 20
  check_placement
  route_detailed $route_args
  incr round
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
utl::metric_integer "eco__antenna__violating__nets" $antennas
puts "eco: $round antenna rounds, $antennas nets left over the antenna ratio"
route_markers_none $::env(REPORTS_DIR)/6_eco_drc.rpt eco
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# Wires where four path ends meet at one point lose a branch in extraction (flow/eco_edits.tcl,
# eco::crossed_paths); the routed wires of every net are read for them, and each such point is
# written as one path through it.
eco::rejoin_all

# fill and supplies
# The placer's view of the rows is read again first: without antenna rounds it still lacks the decap
# placed above, and the fill then overlaps it (DPL-0033, seen on the second ECO round).
check_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc


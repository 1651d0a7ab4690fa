# hold endpoints
# Hold changes little from the tree's sessions to here. Each endpoint below the margin gets a delay
# cell before its pin, a round at a time, while its setup slack allows. The output port and the
# clk_div2 paths are left out, since their fast-corner latency is the slow corner's while both
# corners are loaded. The functional memory inputs keep their own margin, as in the tree's sessions.
set hold_margin $::flow_hold_margin
source [file dirname [info script]]/memory_inputs.tcl
set memory_margin $::env(MEMORY_HOLD_SLACK_MARGIN)
set memory_names {}
foreach pin [memory_hold_pins] {
  dict set memory_names [get_full_name $pin] 1
}
set delay_cell sg13g2_dlygate4sd3_1
set hold_cells 0
for { set round 1 } { $round <= 4 } { incr round } {
  estimate_parasitics -global_routing
  # Path ends are read out before any other timing query, which frees them.
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    if { [$path_end slack] * 1e9 >= $memory_margin && [dict exists $memory_names [get_full_name [$path_end pin]]] } {
      continue
    }
    if { ![$path_end is_output_delay] && $clock != "NULL" && [get_name $clock] ni {clk_div2 out_clk} } {
      lappend candidates [$path_end pin]
    }
  }
  set pins {}
  foreach pin $candidates {
    set setup [get_property $pin slack_max]
    if { $setup != "INF" && $setup < 1.0 } {
      puts "global_route: hold at [get_full_name $pin] left, setup slack [format %.2f $setup] ns"
      continue
    }
    lappend pins $pin
  }
  if { [llength $pins] == 0 } {
    break
  }
  # The cells go in through the database, between the router's incremental start and end: with
  # insert_buffer the router stops the session (SIGFPE, SIGSEGV).
  estimate_parasitics -placement
  global_route -start_incremental
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set cell [odb::dbInst_create $block $master hold_route_$hold_cells]
    set net [odb::dbNet_create $block hold_route_net_$hold_cells]
    [$cell findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm X] connect $net
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    incr hold_cells
  }
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_round_$round.rpt
  puts "global_route: hold round $round, [llength $pins] endpoints"
}
# An incremental session reroutes only the nets it touched and keeps every other route, and it can
# end with a global cell over capacity: on commit 2770364 the first round left one overflow of 1 in
# channel S, which 30 further iterations did not clear (GRT-0116). Once the rounds are done, one
# full route with the stage's settings gives every net its route again; with overflow left, it
# fails the stage. The antenna repair below then works on these routes.
if { $hold_cells > 0 } {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_after_hold.rpt
  estimate_parasitics -global_routing
}
utl::metric_int "globalroute__design__instance__count__hold_route" $hold_cells
puts "global_route: $hold_cells delay cells for hold after the repair"
report_worst_slack -min

# antennas again, with margin
# Routes from the detailed router run longer than the global route's, and diodes can be placed
# only now, before decap fills the rows. With a margin of 20, 35 nets still broke the rule after
# detailed routing, and each of the three repair rounds that followed took 24 minutes.
source [file join [file dirname [file normalize [info script]]] antenna_diodes.tcl]
repair_antennas_with_held_nets -ratio_margin 50 -iterations 5
check_placement

# congestion maps of the core and of the spine, from the global route
set block [ord::get_db_block]
set west_edge ""
set east_edge ""
set bottom ""
set top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if { $centre < [[$block getCoreArea] xCenter] } {
    if { $west_edge == "" || [$box xMax] > $west_edge } {
      set west_edge [$box xMax]
    }
  } elseif { $east_edge == "" || [$box xMin] < $east_edge } {
    set east_edge [$box xMin]
  }
  if { $bottom == "" || [$box yMin] < $bottom } {
    set bottom [$box yMin]
  }
  if { $top == "" || [$box yMax] > $top } {
    set top [$box yMax]
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {150 * $dbu}]
set ::spine_area [list [expr {double($west_edge - $margin) / $dbu}] [expr {double($bottom - $margin) / $dbu}] \
  [expr {double($east_edge + $margin) / $dbu}] [expr {double($top) / $dbu}]]
set ::core_area [list [ord::dbu_to_microns [[$block getCoreArea] xMin]] [ord::dbu_to_microns [[$block getCoreArea] yMin]] \
  [ord::dbu_to_microns [[$block getCoreArea] xMax]] [ord::dbu_to_microns [[$block getCoreArea] yMax]]]

if { [ord::openroad_gui_compiled] } {
  gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv
    save_image -area $::core_area -width 1200 $::env(REPORTS_DIR)/congestion_core.png
    save_image -area $::spine_area -width 1200 $::env(REPORTS_DIR)/congestion_spine.png
  } false
} else {
  error "global_route: OpenROAD has no GUI, so the congestion maps cannot be drawn"
}

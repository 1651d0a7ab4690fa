# Tie cells of the ECO query (flow/eco_find.sh): the routed design's tie cells that each hold one
# input at a constant, gathered into groups that one tie cell of the same master can drive. The
# floorplan's tie repair gives every tied input a cell of its own (ORFS repair_tie_fanout), so each
# bit-mask and delay pin of the eleven SRAMs and the reset pin of each register without a reset has
# one; a group's loads go to the tie cell nearest its middle, and the others are taken out
# (eco::merge_ties of flow/eco_edits.tcl).
#   - SRAM pins: one macro's tied pins, in order along its pin edge, in runs of at most TIE_FANOUT
#     pins that span at most TIE_SPAN um.
#   - Other inputs: each group gathers the tie cells whose loads lie within TIE_REACH um of the
#     first one's load, at most TIE_FANOUT in all.
# Tie cells of the spare cells (spare_*) and nets that drive more than one load are left as they are.
# Environment: ODB, EDITS (written), TIE_FANOUT, TIE_SPAN, TIE_REACH.
read_db $::env(ODB)
set block [ord::get_db_block]
set fanout $::env(TIE_FANOUT)
set span [ord::microns_to_dbu $::env(TIE_SPAN)]
set reach [ord::microns_to_dbu $::env(TIE_REACH)]
if { $fanout < 2 || $fanout > 8 } {
  error "eco_ties: TIE_FANOUT $fanout outside 2 to 8, the liberty's fanout limit"
}

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# candidates: tie cell -> master, load pin, load position, macro or {}
set macro_groups {}
set cell_ties {}
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]] } {
    continue
  }
  set output {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output == {} || [$output getNet] == "NULL" } {
    error "eco_ties: tie cell [$inst getName] drives no net"
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength [$net getBTerms]] > 0 || [llength $loads] != 1 } {
    continue
  }
  incr count
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  set entry [list [$inst getName] $master "[$load_inst getName]/[[$load getMTerm] getName]" [pin_xy $load]]
  if { [[$load_inst getMaster] isBlock] } {
    dict lappend macro_groups [list [$load_inst getName] $master] $entry
  } else {
    lappend cell_ties $entry
  }
}

set edits {}
set removed 0

# A group's kept tie cell is the one whose load is nearest the group's middle load.
proc emit { group } {
  upvar edits edits removed removed
  if { [llength $group] < 2 } {
    return
  }
  set middle [lindex $group [expr {[llength $group] / 2}] 3]
  set keep {}
  set best {}
  foreach entry $group {
    lassign [lindex $entry 3] x y
    set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
    if { $best == {} || $distance < $best } {
      set best $distance
      set keep $entry
    }
  }
  set pins {}
  foreach entry $group {
    if { $entry != $keep } {
      lappend pins [lindex $entry 2]
    }
  }
  lappend edits [list [lindex $keep 0] $pins]
  incr removed [llength $pins]
}

# SRAM pins in order along the edge
foreach key [lsort [dict keys $macro_groups]] {
  set entries [lsort -integer -index {3 1} [lsort -integer -index {3 0} [dict get $macro_groups $key]]]
  set group {}
  foreach entry $entries {
    if { [llength $group] > 0 } {
      lassign [lindex $group 0 3] x0 y0
      lassign [lindex $entry 3] x y
      if { [llength $group] >= $fanout || abs($x - $x0) + abs($y - $y0) > $span } {
        emit $group
        set group {}
      }
    }
    lappend group $entry
  }
  emit $group
}

# other inputs, from south-west to north-east
set entries [lsort -integer -index {3 0} [lsort -integer -index {3 1} $cell_ties]]
set taken {}
foreach entry $entries {
  set name [lindex $entry 0]
  if { [dict exists $taken $name] } {
    continue
  }
  dict set taken $name 1
  lassign [lindex $entry 3] x0 y0
  set near {}
  foreach other $entries {
    set other_name [lindex $other 0]
    if { [dict exists $taken $other_name] || [lindex $other 1] != [lindex $entry 1] } {
      continue
    }
    lassign [lindex $other 3] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if { $distance <= $reach } {
      lappend near [list $distance $other]
    }
  }
  set group [list $entry]
  foreach item [lsort -integer -index 0 $near] {
    if { [llength $group] >= $fanout } {
      break
    }
    lappend group [lindex $item 1]
    dict set taken [lindex $item 1 0] 1
  }
  emit $group
}

set file [open $::env(EDITS) w]
puts $file "# tie cells joined (flow/eco_ties.tcl): $count tie cells with one load each, $removed taken out in\
  [llength $edits] groups; at most $fanout loads a tie cell, SRAM runs within $::env(TIE_SPAN) um, other\
  loads within $::env(TIE_REACH) um"
foreach edit $edits {
  lassign $edit keep pins
  puts $file "eco::merge_ties [list $keep] [list $pins]"
}
close $file
puts "eco_ties: $count tie cells with one load, $removed to be taken out in [llength $edits] groups"

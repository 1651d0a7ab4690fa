set root [file dirname [file dirname [file normalize [info script]]]]
set views $::env(VIEWS)

read_db $::env(ODB)
set block [ord::get_db_block]
set top [$block getName]

# netlists
# A cell that drives nothing is physical only: fill, decap and antenna diodes in the core, supply
# pads, fillers, corners and bond pads in the ring. The simulation netlist leaves them out.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set drives 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT} } {
      set drives 1
    }
  }
  if { !$drives } {
    lappend physical $name
  }
}
puts "views: physical cells left out of the simulation netlist: [lsort $physical]"
write_verilog -include_pwr_gnd $views/${top}_lvs.v
write_verilog -remove_cells $physical $views/${top}_sim.v

# mode constraints
# Each mode's file is written whole, with the files that it sources put in place of the source
# line, so that the hand-off needs no folder layout.
proc inline_sdc { file } {
  set text ""
  set channel [open $file]
  foreach line [split [read -nonewline $channel] \n] {
    if { [regexp {^\s*set constraints \[file dirname} $line] } {
      continue
    }
    if { [regexp {^\s*source\s+(.+?)\s*$} $line -> path] } {
      append text [inline_sdc [file join [file dirname $file] [file tail $path]]]
      continue
    }
    append text $line \n
  }
  close $channel
  return $text
}

foreach mode $::env(MODES) {
  set channel [open $views/${top}_$mode.sdc w]
  puts $channel "# mode $mode of $top, constraints/$mode.sdc with the files it sources written in place"
  puts -nonewline $channel [inline_sdc $root/constraints/$mode.sdc]
  close $channel
}

# LEF abstract
# The die outline with every bond pad as a pin on TopMetal2, the supply pads of one net as ports
# of one pin. Every routing layer is blocked over the whole die.
proc microns { value } {
  set text [format %.3f [ord::dbu_to_microns $value]]
  regsub {\.?0+$} $text "" text
  return $text
}

set die [$block getDieArea]
set pad_layer TopMetal2
set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "COVER" } {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] != 1 } {
    error "views: bond pad [$inst getName] is on no port"
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$inst getBBox]
  dict lappend pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set lef [open $views/$top.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $top [microns [$die xMin]] [microns [$die yMin]] ;"
puts $lef "  ORIGIN [microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]] ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y R90 ;"
foreach name [lsort -dictionary [dict keys $pins]] {
  set ports [dict get $pins $name]
  lassign [lindex $ports 0] direction use
  if { $use in {POWER GROUND} } {
    set direction INOUT
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach port $ports {
    puts $lef "    PORT"
    puts $lef "      LAYER $pad_layer ;"
    puts $lef "        RECT [lrange $port 2 5] ;"
    puts $lef "    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    puts $lef "    LAYER [$layer getName] ;"
    puts $lef "      RECT [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]]\
      [microns [$die yMax]] ;"
  }
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views: [dict size $pins] pins on [llength [join [dict values $pins]]] bond pads in $top.lef"

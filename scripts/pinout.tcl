read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set top [$block getName]

# ports of the RTL top, bit by bit
set channel [open $::env(RTL)]
set rtl [read $channel]
close $channel
if { ![regexp "module\\s+$top\\s*(?:#\\s*\\(\[^()\]*\\)\\s*)?\\((\[^;\]*)\\);" $rtl -> header] } {
  puts "pinout: no module $top in $::env(RTL)"
  exit 1
}
set rtl_ports {}
foreach declaration [split $header ,] {
  regsub -all {//[^\n]*} $declaration "" declaration
  if { [string trim $declaration] == "" } {
    continue
  }
  if { ![regexp {^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$} \
         $declaration -> direction msb lsb name] } {
    puts "pinout: cannot read the port declaration '[string trim $declaration]' in $::env(RTL)"
    exit 1
  }
  if { $msb == "" } {
    dict set rtl_ports $name $direction
  } else {
    for { set i [expr {min($msb, $lsb)}] } { $i <= max($msb, $lsb) } { incr i } {
      dict set rtl_ports "$name\[$i\]" $direction
    }
  }
}

# pad cells and bond pads
set pad_cells {}
set bond_pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type == "COVER" } {
    lappend bond_pads $inst
  } elseif { [string match PAD* $type] && $type != "PAD_SPACER" } {
    lappend pad_cells $inst
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc side { x y } {
  set die [[ord::get_db_block] getDieArea]
  set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

# Each bond pad names its signal or supply through its net's port. Its pad cell is the one on the
# same side whose width spans the bond pad's centre.
set errors {}
set pads {}
set padded {}
foreach bond $bond_pads {
  lassign [centre $bond] x y
  set bond_side [side $x $y]
  set along [expr {$bond_side in {west east} ? $y : $x}]
  set cell ""
  foreach inst $pad_cells {
    lassign [centre $inst] cell_x cell_y
    set box [$inst getBBox]
    if { [side $cell_x $cell_y] != $bond_side } {
      continue
    }
    if { $bond_side in {west east} } {
      set spans [expr {[$box yMin] <= $along && $along <= [$box yMax]}]
    } else {
      set spans [expr {[$box xMin] <= $along && $along <= [$box xMax]}]
    }
    if { $spans } {
      set cell $inst
    }
  }
  if { $cell == "" } {
    lappend errors "bond pad [$bond getName] has no pad cell"
    continue
  }
  set net [[lindex [$bond getITerms] 0] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] != 1 } {
    lappend errors "bond pad [$bond getName] is on no port"
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  set name [$bterm getName]
  if { [$net getSigType] in {POWER GROUND} } {
    set direction [string tolower [$net getSigType]]
  } else {
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
    dict set padded $name $direction
  }
  lappend pads [list $bond_side $along $name $direction [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the pads against the RTL's ports
foreach name [lsort -dictionary [dict keys $padded]] {
  if { ![dict exists $rtl_ports $name] } {
    lappend errors "pad of $name, which is not a port of $top in $::env(RTL)"
  } elseif { [dict get $rtl_ports $name] != [dict get $padded $name] } {
    lappend errors "pad of $name is an [dict get $padded $name], the RTL port an [dict get $rtl_ports $name]"
  }
}
foreach name [lsort -dictionary [dict keys $rtl_ports]] {
  if { ![dict exists $padded $name] } {
    lappend errors "port $name of $::env(RTL) has no pad in the database"
  }
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $padded [$bterm getName]] } {
    lappend errors "database port [$bterm getName] has no bond pad"
  }
}
if { [llength $errors] > 0 } {
  foreach error $errors {
    puts "pinout: $error"
  }
  puts "pinout: FAILED, the pads of $::env(ODB) do not match the ports of $::env(RTL)"
  exit 1
}

# counter-clockwise from the south-west corner
set ordered [concat \
  [lsort -integer -increasing -index 1 [lsearch -all -inline -index 0 $pads south]] \
  [lsort -integer -increasing -index 1 [lsearch -all -inline -index 0 $pads east]] \
  [lsort -integer -decreasing -index 1 [lsearch -all -inline -index 0 $pads north]] \
  [lsort -integer -decreasing -index 1 [lsearch -all -inline -index 0 $pads west]]]

set rows [list [list Pad Side Cell {Signal or supply} Direction {x (um)} {y (um)}]]
set number 0
foreach pad $ordered {
  lassign $pad pad_side along name direction master x y
  lappend rows [list [incr number] $pad_side $master "``$name``" $direction [format %.1f $x] [format %.1f $y]]
}
set widths {}
foreach column [lindex $rows 0] {
  lappend widths 0
}
foreach row $rows {
  for { set i 0 } { $i < [llength $row] } { incr i } {
    lset widths $i [expr {max([lindex $widths $i], [string length [lindex $row $i]])}]
  }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]

set odb_name $::env(ODB)
if { [string first [pwd]/ $odb_name] == 0 } {
  set odb_name [string range $odb_name [string length [pwd]/] end]
}
set output [open $::env(OUTPUT) w]
puts $output ".. generated by scripts/pinout.tcl from $odb_name; edit the script, not this file"
puts $output ""
set width [format %g [ord::dbu_to_microns [$die dx]]]
set height [format %g [ord::dbu_to_microns [$die dy]]]
set text "The die is $width um by $height um\
  with [llength $ordered] pads, numbered counter-clockwise from the south-west corner: the south side\
  from west to east, the east side from south to north, the north side from east to west and the\
  west side from north to south. Coordinates are the bond pad centres in um from the lower left\
  corner of the die. The table is written by ``scripts/pinout.tcl`` (``make pinout``) from the final\
  database, which it checks against the ports of the RTL top."
set line ""
foreach word $text {
  if { [string length "$line $word"] > 78 } {
    puts $output $line
    set line $word
  } else {
    set line [string trimleft "$line $word"]
  }
}
puts $output $line
puts $output ""
puts $output $rule
foreach row $rows {
  set cells {}
  for { set i 0 } { $i < [llength $row] } { incr i } {
    lappend cells [format "%-*s" [lindex $widths $i] [lindex $row $i]]
  }
  puts $output [string trimright [join $cells "  "]]
  if { $row == [lindex $rows 0] } {
    puts $output $rule
  }
}
puts $output $rule
close $output
puts "pinout: [llength $ordered] pads, [dict size $padded] signals matching the ports of $top,\
  in $::env(OUTPUT)"

# Edits of a routed database for the ECO stage (flow/eco.tcl) and for its timing forecast
# (scripts/eco_forecast.tcl). An edit list (eco/*.tcl) calls these procedures; each records the
# nets whose pins it changed, which the ECO stage then routes again.
namespace eval eco {
  variable changed {}
  variable serial 0
  variable log {}

  proc note { text } {
    variable log
    lappend log $text
    puts "eco: $text"
  }

  proc block {} {
    return [ord::get_db_block]
  }

  # Names from the timer write brackets plain, where the database escapes them.
  proc find_inst { name } {
    set inst [[block] findInst $name]
    if { $inst == "NULL" } {
      set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { $inst == "NULL" } {
      error "eco: no instance $name"
    }
    return $inst
  }

  # an instance pin given as INSTANCE/PIN
  proc find_iterm { pin } {
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if { $iterm == "NULL" } {
      error "eco: no pin $pin"
    }
    return $iterm
  }

  proc driver { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getInst]
      }
    }
    error "eco: [$net getName] has no driver"
  }

  # A net to be changed loses its wires first, since the incremental global router cannot follow
  # an edit of a routed net (GRT-0703); it is routed again with the others. A net that only resizes
  # or diodes changed is marked as such, and the query keeps its extracted parasitics.
  proc mark { net { change edit } } {
    variable changed
    if { $net != "NULL" && ![$net isSpecial] } {
      if { $change == "edit" || ![dict exists $changed [$net getName]] } {
        dict set changed [$net getName] $change
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  proc mark_inst { inst { change edit } } {
    foreach iterm [$inst getITerms] {
      mark [$iterm getNet] $change
    }
  }

  # Delay cells that hold repair strung on a net, taken out: the loads of each cell's output net go
  # to its input net. The resizer's remove_buffers stops on a routed design with the incremental
  # global router running (GRT-0703), so the database is edited directly.
  proc remove_delay_cells { names } {
    if { [llength $names] == 0 } {
      error "eco: remove_delay_cells without names"
    }
    foreach name $names {
      set inst [find_inst $name]
      if { ![string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
        error "eco: $name is no delay cell"
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if { [llength [$output getBTerms]] > 0 } {
        error "eco: $name drives a port"
      }
      mark $input
      mark $output
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] != $inst } {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    note "removed [llength $names] delay cells: $names"
  }

  # Cells put in front of pins of one net, in order from the driver: those pins alone get their
  # delay. Each cell starts on the first pin; the legalizer moves it into a free place.
  proc delay_pins { pins cells } {
    variable serial
    set loads {}
    foreach pin $pins {
      lappend loads [find_iterm $pin]
    }
    set net [[lindex $loads 0] getNet]
    foreach iterm $loads {
      if { [$iterm getNet] != $net } {
        error "eco: $pins are not on one net"
      }
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    if { !$found } {
      lassign [[[lindex $loads 0] getInst] getLocation] x y
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set load_pins [get_pins $pins]
    set first [lindex $loads 0]
    mark $net
    foreach cell [lreverse $cells] {
      set before [driver $net]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $load_pins \
        -location $location -buffer_name eco_delay_[incr serial] -net_name eco_delay_net
      mark $net
      # the inserted cell drives the first pin's net now; it takes the next cell's output
      set buffer [driver [$first getNet]]
      if { $buffer == $before || [[$buffer getMaster] getName] != $cell } {
        error "eco: no $cell in front of $pins"
      }
      mark [$first getNet]
      set first [$buffer findITerm A]
      set net [$first getNet]
      set load_pins [get_pins [$buffer getName]/A]
    }
    note "delay $cells in front of $pins"
  }

  # A buffer at a point, which takes over some loads of a net.
  proc buffer_loads { net_name cell x y loads } {
    variable serial
    set net [[block] findNet $net_name]
    if { $net == "NULL" } {
      error "eco: no net $net_name"
    }
    set pins {}
    foreach load $loads {
      find_iterm $load
      lappend pins [get_pins $load]
    }
    mark $net
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_buffer_[incr serial] -net_name eco_buffer_net
    set new [[find_iterm [lindex $loads 0]] getNet]
    if { $new == $net } {
      error "eco: no buffer in front of $loads"
    }
    # With one load the resizer puts the buffer in front of that pin and ignores -net (RSZ-0069);
    # the buffer is put at the point given in either case, and the legalizer moves it into a free place.
    [driver $new] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $new setSigType [$net getSigType]
    mark $net
    mark $new
    note "$cell at ($x, $y) drives [llength $loads] loads of $net_name"
  }

  # A buffer on a reset tree net, whose cells and inner nets the tree leaves dont_touch: the net and
  # its cells are released for the insertion, and held again with the new net. The new buffer stays
  # free, since global_connect passes over a dont_touch cell and would leave its supply pins open.
  proc buffer_reset { net_name cell x y loads } {
    set net [[block] findNet $net_name]
    if { $net == "NULL" } {
      error "eco: no net $net_name"
    }
    set held {}
    if { [$net isDoNotTouch] } {
      lappend held $net
    }
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] isDoNotTouch] } {
        lappend held [$iterm getInst]
      }
    }
    foreach object $held {
      $object setDoNotTouch 0
    }
    buffer_loads $net_name $cell $x $y $loads
    set new [[find_iterm [lindex $loads 0]] getNet]
    if { [llength $held] > 0 } {
      lappend held $new
    }
    foreach object $held {
      $object setDoNotTouch 1
    }
  }

  # A buffer at a driver pin that takes over every load of its net, for a driver over its
  # capacitance limit: the pin then drives the buffer's input alone, and the buffer the wire. The
  # pin and the loads are named as the timer names them; the buffer starts at the pin, and the
  # legalizer moves it into a free place.
  proc buffer_driver { pin cell loads } {
    variable serial
    set iterm [find_iterm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] } {
      error "eco: $pin drives no net"
    }
    if { [llength [$net getBTerms]] > 0 } {
      error "eco: $pin drives a port"
    }
    set count 0
    foreach other [$net getITerms] {
      if { $other != $iterm && [$other isInputSignal] } {
        incr count
      }
    }
    if { $count != [llength $loads] } {
      error "eco: [$net getName] has $count loads, not the [llength $loads] given for $pin"
    }
    foreach load $loads {
      if { [[find_iterm $load] getNet] != $net } {
        error "eco: $load is not on the net of $pin"
      }
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    mark $net
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $loads] \
      -location $location -buffer_name eco_buffer_[incr serial] -net_name eco_buffer_net
    # With one load the resizer puts the buffer in front of that pin and ignores -net (RSZ-0069),
    # which gives the same netlist; the buffer may then take a name of its own.
    set new [[find_iterm [lindex $loads 0]] getNet]
    set buffer [driver $new]
    if { $new == $net || [[$buffer getMaster] getName] != $cell } {
      error "eco: no $cell at $pin"
    }
    foreach load $loads {
      if { [[find_iterm $load] getNet] != $new } {
        error "eco: $load is not behind the $cell at $pin"
      }
    }
    set others {}
    foreach other [$net getITerms] {
      if { $other != $iterm } {
        lappend others [$other getInst]
      }
    }
    if { [llength $others] != 1 || [lindex $others 0] != $buffer } {
      error "eco: $pin drives more than the $cell"
    }
    $buffer setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
    $new setSigType [$net getSigType]
    mark $net
    mark $new
    note "[$buffer getName] ($cell) at $pin (${location} um) takes its $count loads"
  }

  # buffer_driver with every load that the driver's net has when the edit is made, as the timer
  # names them: for a driver whose own slew is over its limit, whose loads an earlier edit of the
  # list may have changed.
  proc buffer_driver_all { pin cell } {
    set iterm [find_iterm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] } {
      error "eco: $pin drives no net"
    }
    set loads {}
    foreach other [$net getITerms] {
      if { $other != $iterm && [$other isInputSignal] } {
        lappend loads [get_full_name [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]]
      }
    }
    if { [llength $loads] == 0 } {
      error "eco: [$net getName] has no loads"
    }
    buffer_driver $pin $cell $loads
  }

  # A net routed again as it stands, for a route that extraction reads in pieces: its wires are
  # taken out, and the ECO stage routes it with the edits' nets.
  proc reroute { net_name } {
    set net [[block] findNet $net_name]
    if { $net == "NULL" } {
      set net [[block] findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if { $net == "NULL" } {
      error "eco: no net $net_name"
    }
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      error "eco: $net_name is a supply net or has no wires"
    }
    mark $net
    note "reroute $net_name"
  }

  # The paths of a net's wire as the router wrote them, each {LAYER TYPE ITEMS} with items
  # {P x y}, {E x y ext}, {T tech_via}, {V via} or {R dx1 dy1 dx2 dy2}. A wire with junctions, terms
  # or rules is not one the router wrote, and is refused.
  proc wire_paths { wire } {
    set ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while { 1 } {
      set op [lindex $ops [$decoder next]]
      switch $op {
        END_DECODE {
          break
        }
        PATH {
          if { $path != {} } {
            lappend paths $path
          }
          set path [list [$decoder getLayer] [$decoder getWireType] {}]
          continue
        }
        POINT {
          set item [list P {*}[$decoder getPoint]]
        }
        POINT_EXT {
          set item [list E {*}[$decoder getPoint_ext]]
        }
        TECH_VIA {
          set item [list T [$decoder getTechVia]]
        }
        VIA {
          set item [list V [$decoder getVia]]
        }
        RECT {
          # the decoder gives a rectangle's offsets only by reference; they follow its opcode
          set index [$decoder getJunctionId]
          set item [list R {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
        }
        default {
          error "eco: the wire holds a $op, which the edit does not rewrite"
        }
      }
      if { $path == {} } {
        error "eco: the wire starts without a path"
      }
      lset path 2 [linsert [lindex $path 2] end $item]
    }
    if { $path != {} } {
      lappend paths $path
    }
    return $paths
  }

  proc encode_paths { net paths } {
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      lassign $path layer type items
      $encoder newPath $layer $type
      foreach item $items {
        switch [lindex $item 0] {
          P { $encoder addPoint {*}[lrange $item 1 2] }
          E { $encoder addPoint {*}[lrange $item 1 3] }
          T { $encoder addTechVia [lindex $item 1] }
          V { $encoder addVia [lindex $item 1] }
          R { $encoder addRect {*}[lrange $item 1 4] }
        }
      }
    }
    $encoder end
  }

  # A wire in which four path ends meet at one point of one layer. The extraction orders a wire
  # from its pins before it reads it, and at such a point it left a branch out: on the whole run of
  # commit 864159f the tie net spare_56_low_1 came out in two pieces, in the flow's extraction and in
  # sign-off's, with its mux select pin alone on one; LVS passed, and a second route of the net gave
  # the same wires. Of the ends at such a point, two that run on in one line on plain two-point paths
  # become one path through it; the shapes stay as they were. crossed_paths gives the paths so
  # merged and their number, 0 where the wire has no such point.
  proc crossed_paths { paths } {
    set merged 0
    while { 1 } {
      # ends of plain two-point paths by layer and point: {index end} with end 0 or 1
      set ends {}
      set count {}
      set index 0
      foreach path $paths {
        lassign $path layer type items
        set points {}
        foreach item $items {
          if { [lindex $item 0] == "P" } {
            lappend points [lrange $item 1 2]
          }
        }
        if { [llength $points] >= 2 } {
          foreach end {0 1} point [list [lindex $points 0] [lindex $points end]] {
            set key [list [$layer getName] $point]
            dict incr count $key
            if { [llength $items] == 2 } {
              dict lappend ends $key [list $index $end]
            }
          }
        }
        incr index
      }
      set pair {}
      dict for {key number} $count {
        if { $number < 4 || ![dict exists $ends $key] } {
          continue
        }
        lassign [lindex $key 1] x y
        foreach first [dict get $ends $key] {
          foreach second [dict get $ends $key] {
            lassign $first a a_end
            lassign $second b b_end
            if { $a >= $b || [lindex $paths $a 1] != [lindex $paths $b 1] } {
              continue
            }
            lassign [lrange [lindex $paths $a 2 [expr {1 - $a_end}]] 1 2] ax ay
            lassign [lrange [lindex $paths $b 2 [expr {1 - $b_end}]] 1 2] bx by
            if { ($ax == $x && $bx == $x && ($ay - $y) * ($by - $y) < 0)
                 || ($ay == $y && $by == $y && ($ax - $x) * ($bx - $x) < 0) } {
              set pair [list $a $b [list P $ax $ay] [list P $x $y] [list P $bx $by]]
              break
            }
          }
          if { $pair != {} } {
            break
          }
        }
        if { $pair != {} } {
          break
        }
      }
      if { $pair == {} } {
        return [list $paths $merged]
      }
      lassign $pair a b a_far point b_far
      set path [list [lindex $paths $a 0] [lindex $paths $a 1] [list $a_far $point $b_far]]
      set paths [lreplace [lreplace $paths $b $b] $a $a $path]
      incr merged
    }
  }

  proc find_net { net_name } {
    set net [[block] findNet $net_name]
    if { $net == "NULL" } {
      set net [[block] findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      error "eco: no routed net $net_name"
    }
    return $net
  }

  # the number of points where four path ends meet in a routed net's wire, as crossed_paths finds them
  proc crossings { net } {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [catch { wire_paths [$net getWire] } paths] } {
      return 0
    }
    return [lindex [crossed_paths $paths] 1]
  }

  # the edit, for a net that the query found in pieces
  proc rejoin { net_name } {
    set net [find_net $net_name]
    lassign [crossed_paths [wire_paths [$net getWire]]] paths merged
    if { $merged == 0 } {
      error "eco: $net_name has no point where four path ends meet in line"
    }
    encode_paths $net $paths
    note "rejoin $net_name: $merged points where four path ends meet, two of them made one path"
  }

  # every routed net's wire, after the ECO's route; gives the nets changed
  proc rejoin_all {} {
    set nets {}
    foreach net [[block] getNets] {
      if { [crossings $net] > 0 } {
        lassign [crossed_paths [wire_paths [$net getWire]]] paths merged
        encode_paths $net $paths
        lappend nets [$net getName]
      }
    }
    note "rejoin: [llength $nets] wires where four path ends met at a point, made one path: $nets"
    return $nets
  }

  # Another master of the cell's footprint in its place, larger for setup. The cell stays where it
  # is; the ECO's legalizer moves it if it no longer fits there.
  # A clock leaf already at the largest buffer whose sinks lie in two groups far apart: the group
  # away from the buffer goes to a second buffer of the same master, fed from the same parent net
  # and placed at that group's centre, so that both keep one buffer level. The sinks are split at
  # the widest gap along the longer side of their box.
  proc split_leaf { name } {
    variable serial
    set inst [find_inst $name]
    set master [$inst getMaster]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if { $input == "NULL" || $output == "NULL" || [$output getSigType] != "CLOCK" } {
      error "eco: $name is no clock buffer with both pins connected"
    }
    if { [$inst isDoNotTouch] || [llength [$output getBTerms]] > 0 } {
      error "eco: $name is dont_touch or drives a port"
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $x $y $iterm]
      }
    }
    if { [llength $sinks] < 2 } {
      error "eco: $name drives [llength $sinks] sinks, too few to split"
    }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set gap -1
    set split 0
    for { set i 1 } { $i < [llength $sorted] } { incr i } {
      set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if { $step > $gap } {
        set gap $step
        set split $i
      }
    }
    set low [lrange $sorted 0 [expr {$split - 1}]]
    set high [lrange $sorted $split end]
    lassign [$inst getLocation] buffer_x buffer_y
    set buffer_at [expr {$axis == 0 ? $buffer_x : $buffer_y}]
    set cut [expr {([lindex $low end $axis] + [lindex $high 0 $axis]) / 2}]
    set far [expr {$buffer_at < $cut ? $high : $low}]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 0 }]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / double([llength $far]))}]

    set new [odb::dbInst_create [block] $master eco_leaf_[incr serial]]
    set new_net [odb::dbNet_create [block] eco_leaf_net_$serial]
    $new_net setSigType CLOCK
    [$new findITerm A] connect $input
    [$new findITerm X] connect $new_net
    foreach sink $far {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $new_net
    }
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    mark $input
    mark $output
    mark $new_net
    note "split_leaf $name: [llength $far] of [llength $sinks] sinks, [format %.1f [ord::dbu_to_microns $gap]] um\
      apart from the rest, to [$new getName] ([$master getName]) at\
      ([format %.1f [ord::dbu_to_microns $x]], [format %.1f [ord::dbu_to_microns $y]]) um"
  }

  # Tie cells joined (flow/eco_ties.tcl): each pin of PINS leaves the net of its own tie cell for the
  # net of the tie cell KEEP, of the same master, and a tie cell left without a load is taken out
  # with its net. The kept net may drive eight loads at most, the liberty's fanout limit.
  proc merge_ties { keep pins } {
    set tie [find_inst $keep]
    set master [[$tie getMaster] getName]
    if { ![string match sg13g2_tie* $master] } {
      error "eco: $keep is no tie cell ($master)"
    }
    set net {}
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == {} || $net == "NULL" } {
      error "eco: tie cell $keep drives no net"
    }
    set taken 0
    foreach pin $pins {
      set iterm [find_iterm $pin]
      set old [$iterm getNet]
      if { $old == "NULL" || $old == $net } {
        error "eco: $pin is not on a tie net of its own"
      }
      set other [driver $old]
      if { [[$other getMaster] getName] != $master } {
        error "eco: $pin is driven by [$other getName] ([[$other getMaster] getName]), not by a $master"
      }
      mark $old
      $iterm disconnect
      $iterm connect $net
      set loads 0
      foreach left [$old getITerms] {
        if { [$left isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
        odb::dbInst_destroy $other
        odb::dbNet_destroy $old
        incr taken
      }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 8 } {
      error "eco: tie net [$net getName] of $keep would drive $loads loads, over the fanout limit of 8"
    }
    mark $net
    note "merge_ties $keep: [llength $pins] pins onto [$net getName] ($loads loads), $taken tie cells taken out"
  }

  proc resize { name master_name } {
    set inst [find_inst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $master == "NULL" } {
      error "eco: no master $master_name"
    }
    if { [get_lib_cells -quiet */$master_name] == "" } {
      error "eco: $master_name is in no liberty read"
    }
    if { ![info exists ::env(DONT_USE_CELLS)] } {
      error "eco: DONT_USE_CELLS is not set, so $master_name cannot be checked against it"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $master_name] } {
        error "eco: $master_name is a dont-use cell ($pattern)"
      }
    }
    set old [$inst getMaster]
    if { [$inst isDoNotTouch] || [$old isBlock] || [$old isPad] } {
      error "eco: $name ([$old getName]) is dont_touch, a macro or a pad"
    }
    if { ![$inst swapMaster $master] } {
      error "eco: $name ([$old getName]) cannot take $master_name"
    }
    mark_inst $inst resize
    note "resize $name from [$old getName] to $master_name"
  }

  # A diode beside an input pin, on its net: at the place given in microns (a free site that the
  # ECO's legalizer keeps), or else at the pin, from where the legalizer moves it.
  proc diode_at { pin { x {} } { y {} } } {
    variable serial
    set iterm [find_iterm $pin]
    set inst [$iterm getInst]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    mark [$iterm getNet] diode
    set diode [odb::dbInst_create [block] $master eco_diode_[incr serial]]
    if { $x != {} } {
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
    } else {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [$inst getLocation] x y
      }
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    mark [$iterm getNet] diode
    note "diode [$diode getName] at $pin on [[$iterm getNet] getName]"
  }
}

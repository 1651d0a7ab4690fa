# The edit list of an ECO round from the findings of flow/eco_find.tcl, one file a session:
#   tclsh flow/eco_list.tcl FOUND [CHECKED] >LIST
# FOUND holds the sessions on the database as routed; CHECKED, if given, the sessions with the list
# made from FOUND applied, whose hold misses add to the delay that a pin needs and whose setup
# endpoints still under the margin get further resizes. Environment: HOLD_MARGIN, SETUP_MARGIN, SOURCE
# (the database, named in the list's first line), SLEW_MARGIN.
set hold_margin $::env(HOLD_MARGIN)
set setup_margin $::env(SETUP_MARGIN)
set slew_margin $::env(SLEW_MARGIN)
lassign $argv found checked

proc read_findings { dir } {
  set sessions {}
  foreach path [lsort [glob -directory $dir *.txt]] {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    lassign [split [lindex $lines 0] \t] label mode corner
    if { $label != "session" } {
      error "eco_list: $path is no session's findings"
    }
    lappend sessions [list $mode $corner [lrange $lines 1 end]]
  }
  if { [llength $sessions] == 0 } {
    error "eco_list: no findings in $dir"
  }
  return $sessions
}

# hold: pin -> corner -> worst slack, with the net, the launching points and the sessions
proc read_hold { sessions holdVar netsVar startsVar setupVar missesVar } {
  upvar $holdVar hold $netsVar nets $startsVar starts $setupVar setup $missesVar misses
  foreach session $sessions {
    lassign $session mode corner lines
    foreach line $lines {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        hold {
          lassign $fields - pin slack net start
          if { ![dict exists $hold $pin $corner] || $slack < [dict get $hold $pin $corner] } {
            dict set hold $pin $corner $slack
          }
          dict set nets $pin $net
          dict set starts $pin from $start 1
          dict set starts $pin in "$mode $corner" 1
        }
        setup_slack {
          lassign $fields - pin slack
          dict set setup $pin $mode $slack
        }
        setup - hold_port {
          lappend misses [list {*}[lrange $fields 0 2] $mode $corner]
        }
      }
    }
  }
}

# setup: mode and endpoint -> slack and the cells of the worst path, with the endpoint's slack for
# each larger master of a cell; cell -> worst hold slack through it at the fast corner
proc read_setup { sessions } {
  set paths {}
  set options {}
  set holds {}
  foreach session $sessions {
    lassign $session mode corner lines
    foreach line $lines {
      set fields [split $line \t]
      set kind [lindex $fields 0]
      switch $kind {
        setup_path {
          check_fields $line $mode $corner 9 {2 5 6 7}
          lassign $fields - endpoint slack cell master load slew delay state
          if { $state ni {free dont_touch clock pad macro spare register} } {
            error "eco_list: no cell state $state in $mode $corner: $line"
          }
          set key [list $mode $endpoint]
          set cells {}
          if { [dict exists $paths $key] } {
            set cells [dict get $paths $key cells]
          }
          dict set paths $key slack $slack
          dict set paths $key cells [linsert $cells end [list $cell $master $load $delay $state]]
        }
        setup_option {
          check_fields $line $mode $corner 6 {4 5}
          lassign $fields - endpoint cell master slack hold
          set key [list $mode $endpoint]
          if { ![dict exists $paths $key] || $cell ni [lmap item [dict get $paths $key cells] { lindex $item 0 }] } {
            error "eco_list: $cell in $mode $corner is on no setup path to $endpoint"
          }
          set known {}
          if { [dict exists $options $key $cell] } {
            set known [dict get $options $key $cell]
          }
          dict set options $key $cell [linsert $known end [list $master $slack $hold]]
        }
        hold_through {
          check_fields $line $mode $corner 3 {2}
          lassign $fields - cell slack
          if { ![dict exists $holds $cell] || $slack < [dict get $holds $cell] } {
            dict set holds $cell $slack
          }
        }
      }
    }
  }
  return [list $paths $options $holds]
}

# slew: net -> driver, its slew over its limit at worst, state, driver's place, and each load over
# the margin with its worst ratio of slew to limit over the sessions, from the slew lines of
# flow/eco_slew.tcl
proc read_slew { sessions } {
  set nets {}
  foreach session $sessions {
    lassign $session mode corner lines
    foreach line $lines {
      set fields [split $line \t]
      if { [lindex $fields 0] != "slew" } {
        continue
      }
      check_fields $line $mode $corner 10 {3 4 6 7}
      lassign $fields - net driver driver_slew driver_limit state x y over all
      if { $state ni {free clock dont_touch port no_driver} } {
        error "eco_list: no net state $state in $mode $corner: $line"
      }
      set ratio [expr {$driver_limit > 0 ? $driver_slew / $driver_limit : 0}]
      if { ![dict exists $nets $net] } {
        dict set nets $net [dict create driver $driver ratio $ratio state $state x $x y $y all $all loads {}]
      } elseif { $ratio > [dict get $nets $net ratio] } {
        dict set nets $net ratio $ratio
      }
      foreach load $over {
        if { [llength $load] != 6 || ![string is double -strict [lindex $load 1]]
             || ![string is double -strict [lindex $load 2]] || [lindex $load 5] ni {macro cell} } {
          error "eco_list: a load of $net in $mode $corner is not {PIN SLEW LIMIT X Y KIND}: $load"
        }
        lassign $load pin slew limit load_x load_y kind
        set load_ratio [expr {$slew / $limit}]
        set text [format "%s %.3f ns (limit %.3f) at %s" $pin $slew $limit $corner]
        if { ![dict exists $nets $net loads $pin] || $load_ratio > [lindex [dict get $nets $net loads $pin] 0] } {
          dict set nets $net loads $pin [list $load_ratio $load_x $load_y $kind $text]
        }
      }
    }
  }
  return $nets
}

proc check_fields { line mode corner count numbers } {
  set fields [split $line \t]
  if { [llength $fields] != $count } {
    error "eco_list: [lindex $fields 0] line in $mode $corner has [llength $fields] fields, not $count: $line"
  }
  foreach index $numbers {
    if { ![string is double -strict [lindex $fields $index]] } {
      error "eco_list: field [expr {$index + 1}] of [lindex $fields 0] in $mode $corner is no number: $line"
    }
  }
}

# Resizes for the endpoints under the margin, the worst first. Each counts with the gain that the
# session timed for it alone at that endpoint, and the gains of the cells on one path are added.
# Resizes already chosen count first; then the cell with the largest gain takes the smallest master
# that covers what is left, or else its best one, until the need is covered. A resize is left out
# where its gain would take the hold slack through the cell under the margin at the fast corner, or
# did so at the slow corner in the session that timed it. A resize speeds a cell less at the fast
# corner than at the slow one, so the slow corner's gain stands for the hold it takes there.
# gains under 10 ps are not worth a cell
set least_gain 0.01
proc choose_resizes { paths options holds resizesVar reportVar } {
  upvar $resizesVar resizes $reportVar report
  global setup_margin hold_margin least_gain
  set order [lsort -real -index 1 [lmap {key path} $paths { list $key [dict get $path slack] }]]
  foreach item $order {
    lassign $item key slack
    lassign $key mode endpoint
    set need [expr {$setup_margin - $slack}]
    set credit 0
    set candidates {}
    set cells [dict get $paths $key cells]
    foreach cell_figures $cells {
      lassign $cell_figures cell master load delay state
      if { $state != "free" || ![dict exists $options $key $cell] } {
        continue
      }
      if { ![dict exists $holds $cell] } {
        error "eco_list: no hold slack at the fast corner through $cell"
      }
      set usable {}
      foreach option [dict get $options $key $cell] {
        lassign $option other with hold
        set gain [expr {$with - $slack}]
        if { [dict exists $resizes $cell] && [lindex [dict get $resizes $cell] 0] == $other } {
          set credit [expr {$credit + $gain}]
          set usable {}
          break
        }
        if { $gain >= $least_gain && $hold >= $hold_margin && [dict get $holds $cell] - $gain >= $hold_margin } {
          lappend usable [list $other $gain]
        }
      }
      if { [llength $usable] > 0 } {
        set best [lindex [lsort -real -decreasing -index 1 $usable] 0 1]
        lappend candidates [list $cell $master $load $delay $usable $best]
      }
    }
    set total $credit
    set added {}
    foreach candidate [lsort -real -decreasing -index 5 $candidates] {
      if { $total >= $need } {
        break
      }
      lassign $candidate cell master load delay usable best
      set pick {}
      foreach option $usable {
        if { $total + [lindex $option 1] >= $need } {
          set pick $option
          break
        }
      }
      if { $pick == {} } {
        set pick [lindex [lsort -real -decreasing -index 1 $usable] 0]
      }
      lassign $pick other gain
      set original $master
      if { [dict exists $resizes $cell] } {
        set original [lindex [dict get $resizes $cell] 1]
      }
      dict set resizes $cell [list $other $original $load $delay]
      set total [expr {$total + $gain}]
      lappend added [format "%s %s to %s, %.3f ns" $cell $master $other $gain]
    }
    set text [format "%s in %s: %.3f ns, %.3f short" $endpoint $mode $slack $need]
    if { $credit > 0 } {
      append text [format "; %.3f ns from resizes above" $credit]
    }
    if { [llength $added] > 0 } {
      append text "; [join $added {; }]"
    }
    if { $total >= $need } {
      lappend report [list covered $mode $endpoint $text]
    } elseif { $total == 0 } {
      lappend report [list short $mode $endpoint "$text; no cell on the path can take a larger master"]
    } else {
      lappend report [list short $mode $endpoint [format "%s; %.3f ns by estimate" $text $total]]
    }
  }
}

set sessions [read_findings $found]
set hold {}
set nets {}
set starts {}
set setup {}
set misses {}
set delays {}
set antennas {}
set capacitances {}
set splits {}
set clock_slews {}
set reset_slews {}
read_hold $sessions hold nets starts setup misses
foreach session $sessions {
  lassign $session mode corner lines
  foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      delay {
        lassign $fields - cell early late
        if { ![dict exists $delays $cell $corner early] || $early < [dict get $delays $cell $corner early] } {
          dict set delays $cell $corner early $early
        }
        if { ![dict exists $delays $cell $corner late] || $late > [dict get $delays $cell $corner late] } {
          dict set delays $cell $corner late $late
        }
      }
      antenna {
        lappend antennas [lrange $fields 1 end]
      }
      capacitance {
        check_fields $line $mode $corner 7 {2 3}
        lappend capacitances [lrange $fields 1 end]
      }
      clock_slew {
        check_fields $line $mode $corner 7 {4}
        lappend clock_slews [lrange $fields 1 end]
      }
      reset_slew {
        check_fields $line $mode $corner 6 {2 3 4}
        lappend reset_slews [lrange $fields 1 end]
      }
      split {
        if { [llength $fields] != 4 || [lindex $fields 3] ni {crossing unknown} } {
          error "eco_list: split line in $mode $corner is not NET PINS CAUSE: $line"
        }
        lappend splits [lrange $fields 1 end]
      }
    }
  }
}
if { [dict size $delays] == 0 } {
  error "eco_list: no delay cell measured in $found"
}

# the delay each pin needs at each corner, from the sessions as routed and with the list applied
set need {}
dict for {pin corners} $hold {
  dict for {corner slack} $corners {
    dict set need $pin $corner [expr {$hold_margin - $slack}]
  }
}
set checked_misses {}
if { $checked != "" } {
  set checked_sessions [read_findings $checked]
  set again {}
  set again_nets {}
  set again_starts {}
  set again_setup {}
  read_hold $checked_sessions again again_nets again_starts again_setup checked_misses
  dict for {pin corners} $again {
    dict for {corner slack} $corners {
      set more [expr {$hold_margin - $slack}]
      if { [dict exists $need $pin $corner] } {
        dict set need $pin $corner [expr {[dict get $need $pin $corner] + $more}]
      } else {
        dict set need $pin $corner $more
      }
    }
    if { ![dict exists $nets $pin] } {
      dict set nets $pin [dict get $again_nets $pin]
      dict set starts $pin [dict get $again_starts $pin]
      if { [dict exists $again_setup $pin] } {
        dict set setup $pin [dict get $again_setup $pin]
      }
    }
  }
}

# resizes for setup, from the sessions as routed and then from those with the list applied
set resizes {}
set setup_report {}
choose_resizes {*}[read_setup $sessions] resizes setup_report
set checked_report {}
if { $checked != "" } {
  choose_resizes {*}[read_setup $checked_sessions] resizes checked_report
}

# delay cells and chains of them, the shortest first
set options {}
foreach cells {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1} {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
} {
  set delay {}
  foreach cell $cells {
    dict for {corner values} [dict get $delays $cell] {
      dict for {kind value} $values {
        if { ![dict exists $delay $corner $kind] } {
          dict set delay $corner $kind 0
        }
        dict set delay $corner $kind [expr {[dict get $delay $corner $kind] + $value}]
      }
    }
  }
  lappend options [list $cells $delay [dict get $delay slow late]]
}
set options [lsort -real -index 2 $options]

puts "# Edit list of an ECO round on $::env(SOURCE), generated by flow/eco_find.sh (flow/eco_find.tcl,"
puts "# flow/eco_list.tcl) from that database's own timing, one corner and mode a session, and its antenna check;"
puts "# sourced by flow/eco.tcl with the procedures of flow/eco_edits.tcl. Hold margin $hold_margin ns, setup"
puts "# margin $setup_margin ns at the slow corner."
set edits 0

# pins that an edit below puts a cell in front of, and driver pins that take a buffer, with the cause
set fronted {}
set buffered {}

# hold
# Pins of one net that take the same cells share them. A delay cell counts with two thirds of its
# measured early delay: beside a register at the end of a long pad net, one gave 0.30 ns of the
# 0.45 ns forecast at the slow corner, since the routed slew into it was sharper than estimated.
set credit 0.67
set groups {}
set comments {}
foreach pin [lsort [dict keys $need]] {
  set budget {}
  if { [dict exists $setup $pin] } {
    set budget [expr {[tcl::mathfunc::min {*}[dict values [dict get $setup $pin]]] - $setup_margin}]
  }
  set figures [join [lmap {corner value} [dict get $need $pin] { format "%s %.3f" $corner $value }] ", "]
  set chosen {}
  set note ""
  if { $budget == {} } {
    set note "no setup slack found for the pin at the slow corner"
  } else {
    foreach option $options {
      lassign $option cells delay
      if { [dict get $delay slow late] > $budget } {
        break
      }
      set chosen $option
      set enough 1
      dict for {corner value} [dict get $need $pin] {
        if { [dict get $delay $corner early] * $credit < $value } {
          set enough 0
        }
      }
      if { $enough } {
        break
      }
    }
    if { $chosen == {} } {
      set note [format "setup has %.3f ns to spare at the slow corner" [expr {$budget + $setup_margin}]]
    } elseif { !$enough } {
      set note [format "partly: the longest delay that setup allows (%.3f ns to spare)" [expr {$budget + $setup_margin}]]
    }
  }
  set comment [format "%s needs %s ns, from %s in %s" $pin $figures [join [dict keys [dict get $starts $pin from]] ", "] \
    [join [dict keys [dict get $starts $pin in]] ", "]]
  if { $chosen == {} } {
    lappend comments "# not repaired: $comment; $note"
    continue
  }
  set cells [lindex $chosen 0]
  if { $budget != {} } {
    append comment [format "; setup %.3f ns at slow" [expr {$budget + $setup_margin}]]
  }
  if { $note != "" } {
    append comment "; $note"
  }
  dict lappend groups [list [dict get $nets $pin] $cells] [list $pin $comment]
}
if { [dict size $groups] > 0 } {
  puts "\n# hold, the needed delay by corner"
}
dict for {key members} $groups {
  lassign $key net cells
  foreach member $members {
    puts "# [lindex $member 1]"
  }
  puts "eco::delay_pins [list [lmap member $members { lindex $member 0 }]] [list $cells]"
  foreach member $members {
    dict set fronted [lindex $member 0] hold
  }
  incr edits
}
foreach comment $comments {
  puts $comment
}

# antennas
# A net that carries a diode and still breaks the ratio had the diode joined elsewhere by the router;
# its gate gets a large buffer in front, whose own gate takes the piece.
if { [llength $antennas] > 0 } {
  puts "\n# antennas"
}
foreach antenna $antennas {
  lassign $antenna net pin diodes site slack
  if { $diodes == 0 && $site != "" } {
    puts "# $net at $pin, a diode at the nearest free site"
    puts "eco::diode_at [list $pin] $site"
  } else {
    set late [dict get $delays sg13g2_buf_16 slow late]
    set text [expr {$diodes > 0 ? "$diodes diodes on the net" : "no free site within 10 um"}]
    puts [format "# %s at %s, %s; setup %.3f ns at slow in func, the buffer %.3f ns" $net $pin $text $slack $late]
    if { $slack - $late < $setup_margin } {
      puts "# the buffer leaves setup under the margin there"
    }
    puts "eco::delay_pins [list [list $pin]] sg13g2_buf_16"
    dict set fronted $pin antenna
  }
  incr edits
}

# capacitance
# A driver over its capacitance limit gets a buffer at its pin that takes over its loads, so that it
# drives the buffer's input alone. The nets that take no buffer stay open.
if { [llength $capacitances] > 0 } {
  puts "\n# capacitance, extracted at the slow corner, against 90% of the limit"
}
foreach capacitance $capacitances {
  lassign $capacitance pin load limit slack state loads
  set text [format "%s drives %.1f fF (limit %.1f fF) into %d loads; setup %s ns at slow in func" \
    $pin [expr {$load * 1000}] [expr {$limit * 1000}] [llength $loads] $slack]
  if { $state != "free" } {
    puts "# open: capacitance $text, a $state net"
    continue
  } elseif { [llength $loads] == 0 } {
    puts "# open: capacitance $text, a net without loads"
    continue
  }
  puts "# $text"
  puts "eco::buffer_driver [list $pin] sg13g2_buf_4 [list $loads]"
  dict set buffered $pin capacitance
  incr edits
}

# clock buffers whose sinks see too much slew, the next larger master
if { [llength $clock_slews] > 0 } {
  puts "\n# clock slew over 0.18 ns at the slow corner"
}
foreach clock_slew $clock_slews {
  lassign $clock_slew cell master larger slew sink state
  set text [format "%s (%s) gives %s %.3f ns of slew" $cell $master $sink $slew]
  if { $state == "largest" } {
    puts "# $text, already the largest buffer: its far sinks go to a second one"
    puts "eco::split_leaf [list $cell]"
    incr edits
    continue
  }
  if { $state != "free" } {
    puts "# open: clock slew $text, $state"
    continue
  }
  puts "# $text"
  puts "eco::resize [list $cell] $larger"
  incr edits
}

# reset tree loads over 0.45 ns of slew, a buffer halfway to them
if { [llength $reset_slews] > 0 } {
  puts "\n# reset tree slew over 0.45 ns at the slow corner"
}
foreach reset_slew $reset_slews {
  lassign $reset_slew net x y slew loads
  puts [format "# %s gives %d loads up to %.3f ns of slew" $net [llength $loads] $slew]
  puts "eco::buffer_reset [list $net] sg13g2_buf_8 $x $y [list $loads]"
  incr edits
}

# Slew over the margin, at any corner and in any mode. A driver whose own pin is over gets a buffer at
# that pin that takes all its loads, so that it drives the buffer's input alone. Otherwise the wire
# is the cause: a memory pin over its limit (0.595 ns at the slow corner, against 2.507 ns at a
# standard cell's pin) gets a buffer of its own beside it, which the long wire then feeds; other
# loads over their limit take a buffer halfway from the driver to the middle of them. A load that
# takes a cell in front for hold or an antenna is driven by that cell beside it, and a driver that
# takes a buffer for capacitance drives only that buffer, so these take no further buffer here. A
# net that is over again once routed is found by the next round.
set slews [read_slew $sessions]
if { [dict size $slews] > 0 } {
  puts "\n# slew over $slew_margin of the limit, at the corners checked"
}
dict for {net finding} $slews {
  set driver [dict get $finding driver]
  set ratio [dict get $finding ratio]
  set state [dict get $finding state]
  set loads [dict get $finding loads]
  set texts [lmap {pin load} $loads { lindex $load 4 }]
  if { $ratio > $slew_margin } {
    lappend texts [format "driver %s at %.2f of its limit" $driver $ratio]
  }
  set text "$net: [join $texts {; }]"
  if { $state != "free" } {
    puts "# open: slew $text, a $state net"
    continue
  }
  if { [dict exists $buffered $driver] } {
    puts "# $text; the driver takes a buffer for [dict get $buffered $driver] above"
    continue
  }
  puts "# $text"
  if { $ratio > $slew_margin } {
    # the loads as they stand once the edits above are made
    puts "eco::buffer_driver_all [list $driver] sg13g2_buf_8"
    incr edits
    continue
  }
  set cells {}
  dict for {pin load} $loads {
    lassign $load - x y kind
    if { [dict exists $fronted $pin] } {
      puts "# $pin takes a cell in front for [dict get $fronted $pin] above"
      dict unset loads $pin
    } elseif { $kind == "macro" } {
      puts "eco::buffer_loads [list $net] sg13g2_buf_4 $x $y [list [list $pin]]"
      incr edits
    } else {
      lappend cells $pin $x $y
    }
  }
  if { [llength $cells] > 0 } {
    set sum_x 0
    set sum_y 0
    foreach {pin x y} $cells {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $cells] / 3}]
    set x [format %.3f [expr {([dict get $finding x] + $sum_x / $count) / 2}]]
    set y [format %.3f [expr {([dict get $finding y] + $sum_y / $count) / 2}]]
    puts "eco::buffer_loads [list $net] sg13g2_buf_8 $x $y [list [dict keys [dict filter $loads script {pin load} { expr {[lindex $load 3] == "cell"} }]]]"
    incr edits
  }
}
# nets over the margin with the list applied, by estimate, that the list leaves as they were
if { $checked != "" } {
  dict for {net finding} [read_slew $checked_sessions] {
    if { ![dict exists $slews $net] } {
      set texts [lmap {pin load} [dict get $finding loads] { lindex $load 4 }]
      puts "# open: slew with the list applied, by estimate: $net: [join $texts {; }]"
    }
  }
}

# Nets whose extraction is in pieces: a wire with a point where four path ends meet is rejoined,
# any other is routed again. A second route gave spare_56_low_1 the same wires, and the same pieces.
if { [llength $splits] > 0 } {
  puts "\n# nets extracted in pieces"
}
foreach split $splits {
  lassign $split net pins cause
  if { $cause == "crossing" } {
    puts "# $net, [llength $pins] pins not all joined, at a point where four path ends meet"
    puts "eco::rejoin [list $net]"
  } else {
    puts "# $net, [llength $pins] pins not all joined, cause unknown: routed again"
    puts "eco::reroute [list $net]"
  }
  incr edits
}

# setup
set covered {}
if { [llength $setup_report] + [llength $checked_report] > 0 } {
  puts "\n# setup, endpoints under the margin and the resizes chosen for them, with their gains by estimate"
}
foreach {entries label} [list $setup_report "" $checked_report "with the first list: "] {
  foreach entry $entries {
    lassign $entry state mode endpoint text
    dict set covered [list $mode $endpoint] $state
    if { $state == "covered" } {
      puts "# $label$text"
    } else {
      puts "# not repaired: $label$text"
    }
  }
}
dict for {cell figures} $resizes {
  lassign $figures master original load delay
  puts "# $cell, $original driving $load pF in $delay ns"
  puts "eco::resize [list $cell] $master"
  incr edits
}

# misses that no edit answers
set open {}
foreach miss [concat $misses $checked_misses] {
  lassign $miss kind pin slack mode corner
  if { $kind != "setup" || ![dict exists $covered [list $mode $pin]] || [dict get $covered [list $mode $pin]] != "covered" } {
    lappend open "# open: $kind $pin $slack ns, $mode $corner"
  }
}
foreach line [lsort -unique $open] {
  puts $line
}
puts "\n# $edits edits"

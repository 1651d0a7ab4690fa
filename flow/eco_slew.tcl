# Slew of signal nets in an ECO query session (flow/eco_find.tcl), against the limits that sign-off
# checks: each pin's max_transition in the Liberty files of the session's corner, a bus's for its bits,
# and the library's default_max_transition for a pin without one. Sourced by flow/eco_find.tcl, which
# has read the libraries, the routed database and its extraction.

namespace eval slew {
  # cell -> pin or bus -> limit (ns), and library -> default; read from the Liberty text, since the
  # timer gives no pin's limit to Tcl.
  proc limits { libs } {
    set limits {}
    foreach lib $libs {
      set file [open $lib]
      set stack {}
      set default {}
      set unit {}
      foreach line [split [read $file] \n] {
        if { [regexp {^\s*time_unit\s*:\s*"?([^";\s]+)"?\s*;} $line -> unit] } {
          if { $unit != "1ns" } {
            error "eco_slew: time unit $unit in $lib, not 1ns"
          }
        } elseif { [regexp {^\s*(library|cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> kind name] } {
          # a range of bits stands for its bus
          regsub {\[[0-9]+:[0-9]+\]$} $name {} name
          lappend stack [list $kind $name]
          continue
        } elseif { [regexp {^\s*default_max_transition\s*:\s*"?([^";\s]+)"?\s*;} $line -> value] } {
          if { ![string is double -strict $value] } {
            error "eco_slew: default_max_transition is no number in $lib: $line"
          }
          set default $value
        } elseif { [regexp {^\s*max_transition\s*:\s*"?([^";\s]+)"?\s*;} $line -> value] } {
          set owner {}
          set cell {}
          foreach group [lreverse $stack] {
            if { [lindex $group 0] in {pin bus} && $owner == {} } {
              set owner [lindex $group 1]
            } elseif { [lindex $group 0] == "cell" } {
              set cell [lindex $group 1]
              break
            }
          }
          if { $cell == {} || $owner == {} || ![string is double -strict $value] } {
            error "eco_slew: max_transition outside a pin or bus, or not a number, in $lib: $line"
          }
          dict set limits $cell $owner $value
        }
        # groups that open on this line and close on it or later
        set opened [regexp -all {\{} $line]
        set closed [regexp -all {\}} $line]
        for { set i 0 } { $i < $opened } { incr i } {
          lappend stack [list other {}]
        }
        for { set i 0 } { $i < $closed } { incr i } {
          set stack [lrange $stack 0 end-1]
        }
      }
      close $file
      if { $unit == {} || $default == {} } {
        error "eco_slew: no time_unit or default_max_transition in $lib"
      }
      # the library's own cells take its default
      set file [open $lib]
      foreach line [split [read $file] \n] {
        if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> name] } {
          dict set limits $name "" $default
        }
      }
      close $file
    }
    if { [dict size $limits] == 0 } {
      error "eco_slew: no cell in $libs"
    }
    return $limits
  }

  proc limit { limits master pin } {
    regsub {\[[0-9]+\]$} $pin {} bus
    if { [dict exists $limits $master $pin] } {
      return [dict get $limits $master $pin]
    } elseif { [dict exists $limits $master $bus] } {
      return [dict get $limits $master $bus]
    } elseif { [dict exists $limits $master ""] } {
      return [dict get $limits $master ""]
    }
    return {}
  }

  # a pin's place (dbu)
  proc point { iterm } {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
  }

  # Every signal net with a pin over MARGIN times its limit, one line a net:
  #   slew NET DRIVER DRIVER_SLEW DRIVER_LIMIT STATE DRIVER_X DRIVER_Y OVER ALL
  # DRIVER is the driving pin as the timer names it, with its slew and limit (ns) and its place (um);
  # STATE is free, or why the net takes no buffer here (clock, dont_touch, port, no_driver). OVER lists
  # the loads over MARGIN times their limit, each as {PIN SLEW LIMIT X Y KIND}, KIND macro for a
  # memory's pin and cell otherwise; ALL names every load of the net. The board side of the pads is
  # left out: its pins drive the board, under the limits that sign-off lists for them. Every pin that
  # the timer itself reports over its limit must lie on a net found here, or the session fails, so
  # that the limits read here are the timer's.
  proc findings { findings libs margin } {
    set block [ord::get_db_block]
    set limits [limits $libs]
    set found {}
    set checked 0
    set nets 0
    set missing {}
    foreach db_net [$block getNets] {
      if { [$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND} } {
        continue
      }
      set driver {}
      set over {}
      set all {}
      set over_any 0
      set on_pad 0
      foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [[$iterm getMTerm] getName]
        if { [$master isPad] && [llength [$db_net getBTerms]] > 0 } {
          set on_pad 1
          continue
        }
        if { ![$iterm isOutputSignal] && ![$iterm isInputSignal] } {
          continue
        }
        set pin [get_pins -quiet [$inst getName]/$name]
        if { [llength $pin] != 1 } {
          error "eco_slew: the timer has no pin [$inst getName]/$name"
        }
        if { [$iterm isInputSignal] } {
          lappend all [get_full_name $pin]
        }
        set value [get_property $pin slew_max]
        if { ![string is double -strict $value] } {
          # a pin that no arc reaches, as a constant, has no slew, and the timer checks none there
          continue
        }
        set pin_limit [limit $limits [$master getName] $name]
        if { $pin_limit == {} } {
          lappend missing "[$master getName]/$name"
          continue
        }
        incr checked
        set ratio [expr {$value / $pin_limit}]
        lassign [point $iterm] x y
        set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        if { [$iterm isOutputSignal] } {
          set driver [list [get_full_name $pin] $value $pin_limit {*}$place]
          if { $ratio > $margin } {
            set over_any 1
          }
        } elseif { $ratio > $margin } {
          set over_any 1
          lappend over [list [get_full_name $pin] $value $pin_limit {*}$place \
            [expr {[$master isBlock] ? "macro" : "cell"}]]
        }
      }
      incr nets
      if { !$over_any } {
        continue
      }
      set name [$db_net getName]
      dict set found $name 1
      if { $driver == {} } {
        set state no_driver
        set driver [list - 0 0 0 0]
      } elseif { [llength [$db_net getBTerms]] > 0 || $on_pad } {
        set state port
      } elseif { [$db_net getSigType] == "CLOCK" || [sta::is_clock [get_pins [lindex $driver 0]]] } {
        set state clock
      } elseif { [$db_net isDoNotTouch] } {
        set state dont_touch
      } else {
        set state free
      }
      lassign $driver driver_name driver_slew driver_limit driver_x driver_y
      puts $findings [join [list slew $name $driver_name $driver_slew $driver_limit $state $driver_x $driver_y \
        $over $all] \t]
    }
    if { [llength $missing] > 0 } {
      error "eco_slew: no slew limit for [lsort -unique $missing]"
    }
    if { $checked == 0 } {
      error "eco_slew: no pin with a slew"
    }

    # the timer's own violators, each on a net found above
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits -digits 6
    set text [sta::redirect_string_end]
    set violators 0
    foreach line [split $text \n] {
      if { ![string match *VIOLATED* $line] } {
        continue
      }
      if { ![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)$} $line -> name limit value slack] } {
        error "eco_slew: unread line of report_check_types: $line"
      }
      incr violators
      set pin [get_pins -quiet $name]
      if { [llength $pin] != 1 } {
        set port [get_ports -quiet $name]
        if { [llength $port] == 1 } {
          continue
        }
        error "eco_slew: the timer reports $name, which is no pin"
      }
      set db_pin [sta::sta_to_db_pin $pin]
      set db_net [$db_pin getNet]
      if { [[[$db_pin getInst] getMaster] isPad] && [llength [$db_net getBTerms]] > 0 } {
        continue
      }
      if { ![dict exists $found [$db_net getName]] } {
        error "eco_slew: the timer reports $name at $value ns over $limit ns, which the scan here missed"
      }
    }
    return [list $nets $checked [dict size $found] $violators]
  }
}

# Each register behind a clock gate becomes a register that loads when the gate's enable is high,
# clocked by the gate's input clock, which is what a latch-based gate gives at the next rising edge.
# Works on the current module on registers with an asynchronous reset, a synchronous clear or none;
# fails on a gate that drives no register or any other cell.
proc selection {out args} {
  yosys tee -q -o $out/selection.txt select -list {*}$args
  set handle [open $out/selection.txt]
  set text [string trim [read $handle]]
  close $handle
  return $text
}

proc model_clock_gates {out} {
  set gates [split [selection $out t:sg13g2_slgcp_1] "\n"]
  set count 0
  foreach gate $gates {
    if {$gate eq ""} { continue }
    set gate [join [lrange [split $gate /] 1 end] /]
    set pattern [string map {[ \\[ ] \\]} $gate]
    set clocked [list c:$pattern %co:+\[GCLK\] w:* %i %co:+\[CLK\]]
    set other [selection $out {*}$clocked t:* %i t:\$adff t:\$dff %u t:\$sdff %u %d]
    if {$other ne ""} { error "clock gate $gate drives a register with its own enable or of another type: $other" }
    set registers [split [selection $out {*}$clocked t:\$adff t:\$dff %u t:\$sdff %u %i] "\n"]
    if {[llength $registers] == 0 || [lindex $registers 0] eq ""} { error "clock gate $gate drives no register" }

    # the pins' signals as the netlist holds them, a bit select included
    yosys tee -q -o $out/gate.txt dump c:$pattern
    set handle [open $out/gate.txt]
    set text [read $handle]
    close $handle
    if {![regexp -line {connect \\GATE (.+)$} $text -> enable] || ![regexp -line {connect \\CLK (.+)$} $text -> clock]} {
      error "clock gate $gate has no enable or clock signal"
    }
    set enable [string map {" \[" "\["} [string trim $enable]]
    set clock [string map {" \[" "\["} [string trim $clock]]

    foreach register $registers {
      set register [join [lrange [split $register /] 1 end] /]
      set register_pattern [string map {[ \\[ ] \\]} $register]
      yosys log "gated register $register: enable $enable, clock $clock"
      # a synchronous clear behind a gate acts only on an enabled edge
      if {[selection $out t:\$adff c:$register_pattern %i] ne ""} {
        yosys chtype -set \$adffe c:$register_pattern
      } elseif {[selection $out t:\$sdff c:$register_pattern %i] ne ""} {
        yosys chtype -set \$sdffce c:$register_pattern
      } else {
        yosys chtype -set \$dffe c:$register_pattern
      }
      yosys setparam -set EN_POLARITY 1 c:$register_pattern
      yosys connect -port $register EN $enable
      yosys connect -port $register CLK $clock
      incr count
    }
    yosys delete c:$pattern
  }
  return $count
}

# Hold delay cells at the bank and table inputs against release 1.2's target of 900, on any
# database from the tree stage on (ODB). The cells are counted by the pin at the end of their chain
# (scripts/delay_cells.tcl).
set limit 900

proc fail { message } {
  puts "check_delay_cells: FAIL $message"
  exit 1
}

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  fail "no database (ODB)"
}
read_db $::env(ODB)
source [file join [file dirname [file normalize [info script]]] delay_cells.tcl]
if { ![info exists places] || ![dict exists $places bank] || ![dict exists $places table] } {
  fail "no count by place from scripts/delay_cells.tcl"
}
set total 0
dict for {place count} $places {
  incr total $count
}
set memories [expr {[dict get $places bank] + [dict get $places table]}]
set verdict [expr {$memories <= $limit ? "PASS" : "FAIL"}]
puts "check_delay_cells: $verdict $memories delay cells at the bank and table inputs (limit $limit), $total in all ($places)"
if { $verdict == "FAIL" } {
  exit 1
}

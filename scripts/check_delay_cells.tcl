# Hold delay cells at the bank and table inputs against release 1.2's target of 900, on any
# database from the tree stage on (ODB). The cells are counted by the pin at the end of their chain
# (scripts/delay_cells.tcl).
# A miss that signoff/pending lists under the key delay-cells (the target missed by three attempts,
# with its best figure and cause) is reported as OPEN and exits 0, as the sign-off command treats a
# listed miss; an unlisted miss is FAIL. A listed row under a met target fails as well, since the
# row must then be removed. PENDING names another list (default signoff/pending).
set limit 900
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail { message } {
  puts "check_delay_cells: FAIL $message"
  exit 1
}

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  fail "no database (ODB)"
}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root/signoff/pending"}]
if { ![file exists $pending_file] } {
  fail "no pending list $pending_file"
}
set listed {}
set file [open $pending_file]
foreach line [split [read $file] \n] {
  if { [regexp {^delay-cells\s+(.*\S)} $line -> reason] } {
    set listed $reason
  }
}
close $file

read_db $::env(ODB)
source [file join $root scripts delay_cells.tcl]
if { ![info exists places] || ![dict exists $places bank] || ![dict exists $places table] } {
  fail "no count by place from scripts/delay_cells.tcl"
}
set total 0
dict for {place count} $places {
  incr total $count
}
set memories [expr {[dict get $places bank] + [dict get $places table]}]
set figures "$memories delay cells at the bank and table inputs (limit $limit), $total in all ($places)"
if { $memories <= $limit } {
  if { $listed != {} } {
    fail "$figures: the target is met, and the row delay-cells of $pending_file must go"
  }
  puts "check_delay_cells: PASS $figures"
} elseif { $listed != {} } {
  puts "check_delay_cells: OPEN $figures; a listed miss in $pending_file: $listed"
} else {
  fail $figures
}

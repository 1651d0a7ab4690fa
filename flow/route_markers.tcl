# The markers that the last detailed route wrote to its report (-output_drc): a route that leaves any
# stops its stage here, instead of at sign-off's routing and DRC checks. The router writes the report
# at every run, empty when it ends clean, so a missing report is an error as well.
proc route_markers_none { report stage } {
  if { ![file exists $report] } {
    error "$stage: no detailed route report $report"
  }
  set file [open $report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  if { $markers > 0 } {
    error "$stage: the last detailed route left $markers violations ($report)"
  }
  puts "$stage: the last detailed route left no violations"
}

# signal nets named by the markers of a detailed route report
proc route_marker_nets { report } {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if { [regexp {^(inst|iterm|bterm|obs|blockage|pin):} $source] } {
        continue
      }
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets $name $net
      }
    }
  }
  return [dict values $nets]
}

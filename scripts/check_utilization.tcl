# starting utilization: synthesized standard cells and macros over the core area
set utilization_limit 52.0

proc fail { message } {
  puts "check_utilization: FAIL $message"
  exit 1
}

# Standard cells without fill and decap, and macros. Pads lie outside the core and do not count.
# The synthesized netlist is counted without its buffers, since the floorplan removes them.
proc cell_area { path without_buffers } {
  if { ![file exists $path] } {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master getType] == "BLOCK" } {
      set macros [expr {$macros + $area}]
    } elseif { [$master isCore] && ![string match sg13g2_fill_* [$master getName]] &&
               ![string match sg13g2_decap_* [$master getName]] &&
               !($without_buffers && [string match sg13g2_buf_* [$master getName]]) } {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set result [list $cells $macros [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  odb::dbDatabase_destroy $db
  return $result
}

foreach name {SYNTH_ODB ODB} {
  if { ![info exists ::env($name)] } {
    fail "no database ($name)"
  }
}
lassign [cell_area $::env(ODB) 0] final_cells final_macros width height
lassign [cell_area $::env(SYNTH_ODB) 1] cells macros
if { $width <= 0 } {
  fail "[file tail $::env(ODB)] has no core area"
}
set start [expr {100.0 * ($cells + $macros) / ($width * $height)}]
set final [expr {100.0 * ($final_cells + $final_macros) / ($width * $height)}]

# square to within one row height
set verdict PASS
if { $start > $utilization_limit || abs($width - $height) > 3.78 } {
  set verdict FAIL
}
puts [format "check_utilization: %s starting utilization %.1f%% (limit %.0f%%): cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $verdict $start $utilization_limit $cells $macros $width $height]

puts [format "check_utilization: utilization of %s %.1f%%: cells %.0f um2, macros %.0f um2" \
  [file tail $::env(ODB)] $final $final_cells $final_macros]
if { $verdict == "FAIL" } {
  exit 1
}

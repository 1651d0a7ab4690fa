set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# instances of a macro master, by name
proc macros_of { master_name } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend macros $inst
    }
  }
  return $macros
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# A macro's lower edge is put on a row boundary at or below y, which keeps every gap above
# it at least as wide as asked; place_macro then moves the macro by less than a site so that
# its pins line up with the routing tracks where they can.
proc place_on_grid { inst x y orientation } {
  set row_height 3.78
  set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Keep-out around a macro, as four strips: a blockage over the macro itself is counted twice in
# the macro placer's area check, which then fails (MPL-0065) although every macro is placed here.
proc add_halo { inst halo_x halo_y } {
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  create_blockage -region [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] $left [expr {$top + $halo_y}]]
  create_blockage -region [list $right [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
  create_blockage -region [list $left [expr {$bottom - $halo_y}] $right $bottom]
  create_blockage -region [list $left $top $right [expr {$top + $halo_y}]]
}

# bank array: 2 columns by 4 rows in the north. Rows A and B face each other across channel N,
# C and D across channel S; A and C have their pins south (R0), B and D north (MX).
set banks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if { [llength $banks] != 8 } {
  error "floorplan: [llength $banks] banks instead of 8"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

set adc_corner 115
set spine 140
set channel 100
set back_strip 30
set column_x [list [expr {$core_left + $adc_corner}] \
  [expr {$core_left + $adc_corner + $bank_width + $spine}]]
set row_gap [list $back_strip $channel $back_strip $channel]
set row_orientation {R0 MX R0 MX}

# Banks go row by row, west then east, so that each BIST group (banks 2k and 2k+1) spreads
# over both columns. Each row is placed below the one above it.
foreach inst $banks {
  if { ![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> index] } {
    error "floorplan: no bank index in [$inst getName]"
  }
  set bank($index) $inst
}
set row_top $core_top
for { set row 0 } { $row < 4 } { incr row } {
  set y [expr {$row_top - [lindex $row_gap $row] - $bank_height}]
  foreach column {0 1} {
    set inst $bank([expr {2 * $row + $column}])
    place_on_grid $inst [lindex $column_x $column] $y [lindex $row_orientation $row]
    add_halo $inst $halo_x $halo_y
  }
  set row_bottom($row) [microns [[$inst getBBox] yMin]]
  set row_top $row_bottom($row)
}

# back strips above row A and between rows B and C hold only spare cells and straps
foreach x $column_x {
  set strip_right [expr {$x + $bank_width}]
  create_blockage -region [list $x [expr {$row_bottom(0) + $bank_height}] $strip_right $core_top]
  create_blockage -region [list $x [expr {$row_bottom(2) + $bank_height}] $strip_right $row_bottom(1)]
}

# Channel S meets the spine where the bank interfaces of both columns and the read path pull
# together: unchecked, the cells there filled 50 to 60% of the area against 37% in the rest of
# the channel. A soft blockage keeps that crossing, 100 um into the channel on each side, for the
# spine's vertical routes and for the clock branches and hold buffers that later stages add.
set mouth 100
set spine_west [expr {[lindex $column_x 0] + $bank_width}]
set spine_east [lindex $column_x 1]
create_blockage -region [list [expr {$spine_west - $mouth}] [expr {$row_bottom(3) + $bank_height}] \
  [expr {$spine_east + $mouth}] $row_bottom(2)] -soft

# tables on the south edge: correction table in the south-west corner and the sequence table
# east of it, both with pins north (MX); the accumulator above the correction table, pins south,
# across a channel that holds the calibration unit
foreach inst [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist] {
  foreach table {u_correction_table u_sequence_table u_accumulator} {
    if { [string match *.${table}.* [$inst getName]] } {
      set table_inst($table) $inst
    }
  }
}
foreach table {u_correction_table u_sequence_table u_accumulator} {
  if { ![info exists table_inst($table)] } {
    error "floorplan: no macro for $table"
  }
}
set table_width [microns [[$table_inst(u_correction_table) getMaster] getWidth]]
set table_height [microns [[$table_inst(u_correction_table) getMaster] getHeight]]

place_on_grid $table_inst(u_correction_table) $core_left $core_bottom MX
place_on_grid $table_inst(u_sequence_table) [expr {$core_left + $table_width + 2 * $halo_x}] \
  $core_bottom MX
place_on_grid $table_inst(u_accumulator) $core_left \
  [expr {[microns [[$table_inst(u_correction_table) getBBox] yMax]] + $channel}] R0
foreach table {u_correction_table u_sequence_table u_accumulator} {
  add_halo $table_inst($table) $halo_x $halo_y
}

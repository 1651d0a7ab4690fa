# One corner a session: with several corners loaded, every view gets the slow corner's clock
# latency. The Liberty model is of the func mode, without the board's driving cell.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set views $::env(VIEWS)

# corner libraries and the extraction's RC scale
# Slow and fast take the maximum and minimum RC, 11% from nominal, as sign-off extracts them.
switch $corner {
  slow {
    set libs [list sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_corner slow_1p08V_125C
    set rc_scale 1.11
  }
  typ {
    set libs [list sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_io_typ_1p2V_3p3V_25C.lib]
    set sram_corner typ_1p20V_25C
    set rc_scale 1.0
  }
  fast {
    set libs [list sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_corner fast_1p32V_m55C
    set rc_scale 0.89
  }
  default {
    error "views: unknown corner $corner"
  }
}
foreach lib $libs {
  read_liberty $platform/lib/$lib
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}
if { [sta::multi_scene] } {
  error "views: more than one corner loaded"
}
read_db $::env(ODB)
# The model is written without the board driver of the constraints: write_timing_model adds a
# driving cell's delay into every arc from the port (0.10 to 0.17 ns at the fast corner on the
# run of 1ff3277), so a user's own input transition would count it twice.
set ::views_drivers_left_out 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {
  incr ::views_drivers_left_out
}
read_sdc $root/constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if { $::views_drivers_left_out == 0 } {
  error "views: func.sdc has no set_driving_cell to leave out; the model's inputs are not as stated"
}
puts "views: $::views_drivers_left_out set_driving_cell left out of the model's constraints"
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if { $rc_scale != 1.0 } {
  adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
}
write_spef $views/pteropod_fes_$corner.spef
read_spef $views/pteropod_fes_$corner.spef

# timing model
write_timing_model -library_name pteropod_fes_$corner $views/pteropod_fes_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "views: $corner corner, pteropod_fes_$corner.spef and pteropod_fes_$corner.lib"

# One corner a session: with several corners loaded, every view gets the slow corner's clock
# latency.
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
read_db $::env(ODB)
read_sdc $root/constraints/func.sdc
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

# LEF abstract and pinout, once
if { $corner == "typ" } {
  write_abstract_lef -bloat_occupied_layers $views/pteropod_fes.lef

  # pinout: pads per side, west and east from south to north, north and south from west to east
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match PAD* [$master getType]] || [string match sg13g2_Filler* [$master getName]] ||
         [string match sg13g2_Corner* [$master getName]] } {
      continue
    }
    set port ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0 } {
        set port [[lindex [$net getBTerms] 0] getName]
      }
    }
    if { $port == "" } {
      switch -glob [$master getName] {
        sg13g2_IOPadVdd { set port VDD }
        sg13g2_IOPadVss { set port VSS }
        sg13g2_IOPadIOVdd { set port IOVDD }
        sg13g2_IOPadIOVss { set port IOVSS }
        default { continue }
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {$x - [$die xMin]}]
    set east [expr {[$die xMax] - $x}]
    set south [expr {$y - [$die yMin]}]
    set north [expr {[$die yMax] - $y}]
    set nearest [lindex [lsort -integer -index 1 [list [list west $west] [list east $east] \
      [list south $south] [list north $north]]] 0 0]
    set along [expr {$nearest in {west east} ? $y : $x}]
    lappend pads [list $nearest $along $port [$inst getName] [$master getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set file [open $views/pteropod_fes_pinout.txt w]
  puts $file [format "%-6s %-3s %-16s %-18s %10s %10s  %s" side pad port cell x_um y_um instance]
  foreach side {west north east south} {
    set position 1
    foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]] {
      lassign $pad side_name along port name master x y
      puts $file [format "%-6s %-3d %-16s %-18s %10.1f %10.1f  %s" $side $position $port $master $x $y $name]
      incr position
    }
  }
  close $file
  puts "views: [llength $pads] pads in the pinout"
}

set views $::env(VIEWS)
set mode $::env(MODE)
set top pteropod_fes
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

foreach lib {sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_io_typ_1p2V_3p3V_25C.lib} {
  read_liberty $platform/lib/$lib
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}

# The timer only warns on a cell or an object that it cannot find, so every message counts as a
# failure.
sta::redirect_string_begin
set failed [catch {
  read_verilog $views/${top}_sim.v
  link_design $top
  read_sdc $views/${top}_$mode.sdc
} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if { $failed || [regexp -nocase {warning|error} $log] } {
  puts "views check: ${top}_sim.v with ${top}_$mode.sdc FAILED $message"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
puts "views check: ${top}_sim.v with ${top}_$mode.sdc read back with every object matched,\
  [llength [get_cells -hierarchical *]] cells, clocks $clocks"

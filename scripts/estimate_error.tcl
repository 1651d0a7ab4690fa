# Endpoint slack of a database as the flow estimates it (placement parasitics, clock wires as
# Metal5), one corner and mode a session, for scripts/estimate_error.py.
#   ODB=... MODE=func CORNER=fast|slow DELAY=min|max OUT=... openroad -no_init -exit scripts/estimate_error.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

switch $::env(CORNER) {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    error "estimate_error: no corner $::env(CORNER)"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $root/constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $root/flow/layer_rc.tcl
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

set file [open $::env(OUT) w]
foreach path_end [find_timing_paths -path_delay $::env(DELAY) -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 2.0] {
  puts $file "[get_full_name [$path_end pin]]\t[format %.4f [expr {[$path_end slack] * 1e9}]]"
}
close $file

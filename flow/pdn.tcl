# cell and macro supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Sized for the 19.2 mV static drop budget at 40 mW, fed only from the four VDD pads: a resistive
# model of ring and mesh gives about 3 mV. The straps run at twice the stock pitch to leave
# TopMetal1, the only vertical layer over the banks, to signals.
# The rings are 10 um wide and run side by side over the whole core edge, so they stand 5 um apart:
# the kit's layout rules, TopMetal2 (TM2.bR), ask at least 5 um beside a TopMetal2 line wider than
# 5 um over a run of more than 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 151.2 -offset 37.8 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 151.2 -offset 37.8 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them and join the
# TopMetal1 straps above. VDD! covers only the 38.8 um next to the pin edge and VDDARRAY! the
# part beyond 45.5 um, so the offsets put a VDD strap over both parts in either orientation.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 40.0 -offset 8.0 -starts_with POWER
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

define_pdn_grid -name table -voltage_domains CORE -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid table -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0 -starts_with POWER
add_pdn_connect -grid table -layers {Metal4 Metal5}
add_pdn_connect -grid table -layers {Metal5 TopMetal1}

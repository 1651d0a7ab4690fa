# Antenna repair on a design with dont_touch nets
# The reset trees' source and inner nets are dont_touch (flow/reset_tree.tcl), and repair_antennas
# stops on the first of them that needs a diode (ODB-0373, "Attempt to connect iterm to dont_touch
# net rst_n_core", seen in the global-route stage of commit 2770364). A diode changes no logic and
# no driver, so the nets are released for the repair alone and held again after it; each diode is
# then timed with the rest by the stages that follow.
proc repair_antennas_with_held_nets { args } {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set status [catch { repair_antennas {*}$args } result options]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "antenna: repair_antennas $args, [llength $held] dont_touch nets released for it and held again"
  return -options $options $result
}

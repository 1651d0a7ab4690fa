# The kit's rule TM2.bR with transparent edges, a deck of the project's own:
#   klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS -rd topcell=NAME -rd report=LYRDB
# SG13G2 layout rules, TopMetal2 (TM2.bR): at least 5.0 um of space beside a TopMetal2 line wider
# than 5.0 um where the two run side by side for more than 50.0 um. The kit's deck checks it as a
# separation between TopMetal2 and its wide part, which by default shields an edge behind another:
# where both lines are wide, each wide part's edge lies on its own line's edge, and two 10 um lines
# 3 um apart give no marker (scripts/kit_rules_bad_input.py). Here the same separation is checked
# with transparent edges. Called by scripts/check_kit_rules.py.
source($input, $topcell)
report("TM2.bR with transparent edges", $report)
deep

space = 5.0
width = 5.0
run = 50.0

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)
lines = topmetal2.not(inductor)
wide = lines.sized(-(width / 2).um).sized((width / 2).um)
puts "Executing rule TM2.bR (transparent): #{topmetal2.count} TopMetal2 polygons, #{wide.count} wide parts"
topmetal2.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent).output("TM2.bR",
  "5.25. TM2.bR: Min. space of TopMetal2 lines if at least one line is wider than #{width} um and the " \
  "parallel run is more than #{run} um is #{space} um (checked with transparent edges)")

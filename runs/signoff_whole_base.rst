Whole sign-off of the second routed database
============================================

``make signoff SIGNOFF_ARGS="--record -j 7"`` at commit 2420853 on the
database ``base`` (flow of commit 848a2c9; runs/base_signoff.rst). Make
found the chip up to date from its stage inputs, rebuilt the hand-off views
and ran ``signoff run --record -j 7 signoff/pteropod_fes.toml`` with every
check in every mode (func, mbist, shift, capture) at the slow, typical and
fast corners, then the BIST power run, the four-state simulation, the scan
shift simulation of the final netlist, the scan chain check and the project's
layout checks. ``drc`` was the longest check at 117 minutes; timing
forecasts and the ECO's routing ran beside it on the same machine.

The sign-off command's verdict:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4181 s
   OPEN  antenna      0 of 1 items passed, 303 s
   OPEN  slack        66 of 84 items passed, 661 s
   OPEN  clocks       34 of 38 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 7022 s
   PASS  lvs          25 of 25 items passed, 2206 s
   PASS  routing      6 of 6 items passed, 2803 s
   SIGNOFF OPEN pteropod_fes (not signed off): 26 passed; open: mutants, antenna, slack, clocks;
     not applicable: frozen, rebuilt, levels, record

The 26 checks that passed are lock, design, size, structure, bench, equiv,
crossings, placement, coverage, parasitics, electrical (37 items), corners,
grid, constrained, exceptions, sdc, macros, gatesim (22 items), power
(106.9 mW), ir, rtl, lvs, routing, drc, goals and faults. DRC of the sealed
and filled GDS passed with the fill of commit 848a2c9 (density, global
density and grid); the command leaves the kit's pad and SRAM cells as black
boxes and does not count 889 markers inside them where a bond pad meets its
I/O cell.

The four open items are those of signoff/pending, with the figures of
runs/base_signoff.rst: the ``rst_n`` delay chain (recovery -6.28 ns, setup
-3.63 ns), hold at the output formatter (-0.243 ns) and at five scan chain
heads (-0.351 ns), removal at the ``clk_div2`` reset synchronizer
(-0.037 ns), clock slew at 5 register clock pins (360 ps against 150), two
antenna nets, and the mutants (25 of 30 caught; survivors 5, 9, 11, 13 and
22 in the whole draw, 104 in control logic, the same changes as in
runs/mutants.rst).

``--record`` wrote 20 figures to runs/signoff.csv (since rewritten by the
whole run on ``base_eco``, runs/eco_base.rst), which the command
generates; among them setup slack -6.28091 ns, hold slack -0.351488 ns,
power 106.921 mW, 36,982 synthesized cells and 2,584,620 um of wire.

The project's own checks in the same run:

.. code-block:: text

   power (BIST run): PASS, power_mw=73.795; ir PASS
   FOUR-STATE PASS: no control output unknown in 400 cycles after reset
   SCAN SHIFT PASS (8 chains of 613 and 614 registers, chain 5 starting on the falling edge)
   check_scan: 8 chains of 614 613 613 613 613 613 613 613 registers, every register on a chain
   check_spares: PASS 73 complete clusters (0 incomplete), farthest core point 186.9 um from a cluster
   check_decap: PASS 0 gaps of 4 sites or more without decap (largest free gap 3 sites)
   check_utilization: PASS starting utilization 50.9% (limit 52%); 57.1% in 6_final.odb
   check_clock_tree: FAIL clk: 4496 sinks, insertion 2.508 to 3.330 ns (limit 3.5), skew 0.821 ns (limit 0.6)

``make signoff`` therefore ended with an error, from the clock tree check.
The misses go to the ECO stage (runs/eco_base.rst).

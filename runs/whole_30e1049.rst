Whole run of commit 30e1049 (release 1.2 candidate)
===================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` in a clean clone of
commit 30e1049 from an empty build folder, started at 04:44 UTC on 2026-12-24.
Commit 30e1049 holds the gated-leaf sizes of 18dbb0e (``sg13g2_buf_16`` on
leaves wider than 300 um) and the ECO findings for capacitance, clock slew and
wires in pieces (runs/eco_query.rst), which answer the three sign-off misses of
the whole run of 864159f (runs/whole_864159f.rst). The commits after it change
records and the README only.

Result: the run stopped in the route stage at 08:17, after 3 h 33 min, on two
route markers that the last detailed route left (the stage stops on any
marker, flow/route_markers.tcl). No ECO round, GDS or sign-off ran, so the run
decides nothing on release 1.2's sign-off; it shows that the route stage can
end with markers that its antenna rounds leave.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the flow's own lines)
   * - synthesis to placement
     - 28 s of synthesis, 4 min 19 s of the placement's resize and detailed
       placement steps; reset trees of 244, 4,024, 483, 84 and 18 pins
   * - tree (then three hold sessions)
     - gated trees: 664 leaves to ``sg13g2_buf_4``, 336 to ``sg13g2_buf_8``,
       the widest left on ``sg13g2_buf_16``; ``clk`` 2.857 to 3.337 ns slow
       at 4,533 sinks, skew 0.480 ns (864159f: 2.864 to 3.325 ns, 0.460 ns);
       least memory clock offset 0.188 ns; delay cells after the last hold
       session 2,063 (bank 1,126, table 301, scan 325, formatter 59, reset 2,
       other 250)
   * - global route (12 min 15 s)
     - 0 overflow; 25 delay cells from the per-pin hold step, four ADC
       capture inputs left with setup 0.73 to 0.79 ns, as on 864159f
   * - route
     - first detailed route 0 violations; 42 antenna nets. The detailed
       route after the first antenna round (139 gates) took about an hour:
       1,104 violations at its start, 31 to 104 on Metal4 to TopMetal1
       (shorts and spacing) through its stubborn-tile iterations, and 0
       after them. The second round (50 gates) and the third (13 gates)
       followed, 353 diodes in all; the detailed route after the third kept
       two violations from its 50th iteration to its last, and the stage
       stopped on them after 3 h 8 min:

       - Short, ``corr_rdata[30]`` and ``VSS``, Metal5, (877.82, 542.42) to
         (878.02, 544.42)
       - Short, ``u_calibration.accumulator_write_data[43]`` and ``VDD``,
         Metal5, (892.70, 552.42) to (892.90, 554.42)

       Both lie at the east edge of the accumulator's macro
       (``u_calibration.u_accumulator.u_macro``, origin (360.42, 525.42)),
       where the macro grid's Metal5 supply stripes run. The run of 864159f
       cleared its antenna rounds (44, 13, 3 and 1 nets) without this. The
       cause was not looked into: neither the antenna repair's new wires
       nor the placement near that edge were read.

To go on
--------

The clone's build folder keeps the route stage's first detailed route
(``5_2_route_unrepaired.odb``); ``make route-resume`` takes the stage up from
it. A run taken up so is not one uninterrupted ``make signoff`` from an empty
folder, which release 1.2 needs; it can show whether the ECO findings of
30e1049 close the three misses of 864159f.

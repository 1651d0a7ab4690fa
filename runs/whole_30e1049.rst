Whole run of commit 30e1049 (release 1.2 candidate)
===================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` in a clean clone of
commit 30e1049 from an empty build folder, started at 04:44 UTC on 2026-12-24.
Commit 30e1049 holds the gated-leaf sizes of 18dbb0e (``sg13g2_buf_16`` on
leaves wider than 300 um) and the ECO findings for capacitance, clock slew and
wires in pieces (runs/eco_query.rst), which answer the three sign-off misses of
the whole run of 864159f (runs/whole_864159f.rst). The commits after it change
records and the README only.

This record was written while the run went on; the stages it gives are those
that had ended. The run had not reached its ECO rounds or sign-off when this
record was committed, so it decides nothing on release 1.2 yet.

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
       after them. The second antenna round (50 gates) followed.

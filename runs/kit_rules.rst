Core ring spacing and the kit's TopMetal2 rules
===============================================

The kit's recommended rule TM2.bR asks for at least 5.0 um of space beside a
TopMetal2 line wider than 5.0 um where the two run side by side for more than
50.0 um (the kit's layout rules, 5.25 TopMetal2). The sign-off command's DRC does not
report it. On commit ae13740 the core ring broke it twice, as
``pteropod_fes:drc:rule/TM2.bR``: 2 markers, at (1294.56, 346.38) and
(1294.56, 2250.48).

Cause
-----

``flow/pdn.tcl`` drew the core ring on TopMetal1 and TopMetal2 with 10 um lines
3 um apart. TopMetal2 carries the ring's north and south sides, so the VDD and
VSS lines ran 3 um apart over about 1,900 um, the core's width; the markers sit
at the middle of each side's gap. The ring now stands 5 um apart on both
layers. The outer (VDD) ring moves 2 um outwards and takes 30 of the 40 um
between core and pads; the core, the pads and the feed points are unchanged
(``make feed-points`` on the new floorplan database printed the same
``sources.VDD`` and ``sources.VSS`` lines as the sign-off configuration).

The check
---------

``make check-kit-rules`` (``scripts/check_kit_rules.py``) runs the kit's
``run_drc.py`` with its table ``topmetal2`` and recommended rules on, reads the
result database and prints each rule with markers in the form above, with the
centre of each marker. The kit's deck checks TM2.bR as a separation between
TopMetal2 and its wide part with shielded edges: where both lines are wide,
each edge of the wide part lies on its own line's edge and hides the gap, so
two 10 um lines 3 um apart give no marker. The check therefore runs the same
rule once more with transparent edges (``scripts/tm2_wide_space.drc``) and
joins the markers, one per place.

What was run:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - generated layout, two 10 um TopMetal2 lines 200 um long, 3 um apart
       (``make kit-rules-bad``)
     - the kit's deck alone: 0 markers; the check: ``TM2.bR: 1``, FAIL
   * - the same, 5 um apart
     - PASS, no marker
   * - floorplan database of commit ae13740 (3 um ring) written as GDS
     - ``TM2.bR: 2`` at (1294.56, 2250.48) and (1294.56, 346.38), FAIL
   * - placed database of commit 9473a5a (5 um ring) written as GDS
       (``make placed-gds``)
     - PASS, no marker
   * - sealed GDS of the whole run of commit 8487d8d
     - PASS, no marker, in ``make signoff``'s own step and once by hand
       (1 min 24 s)

CI runs the first two and the placed database of its own flow; ``make
signoff`` runs the check on the sealed GDS.

The kit's other recommended rules
---------------------------------

The same script with ``--table pad --table mim --table npnsubstratetie`` on
the placed database of commit 9473a5a gave 0 markers for MIM.gR and
npn13G2.bR and 889 for Pad.fR, the recommended exit length of 7 um for metal
leaving a bond pad: Metal2 485, Metal3, Metal4, Metal5 and TopMetal1 76 each
(one per pad), TopMetal2 100. Each is a strip 4 um deep and up to 70 um long,
3 to 7 um inside a pad cell's outer edge, beside its bond pad (the first
Metal3 marker spans x 2026 to 2096 and y 2447 to 2451 under the bond pad of
``spi_miso`` at y 2454 to 2524). The bond pads are placed as the flow's
platform places them, against their pad cells (``flow/pad_ring.tcl``). This is listed in the README's known
issues; it was not looked into further and not mended.

Global route
------------

The first whole run of commit 9473a5a stopped in its first global route with
an overflow of 3: one Metal5 track over capacity (23 of 22) in the gcell at
(1152.0, 446.4), beside the accumulator's south-east corner and above the gap
between the two southern tables, where the via stacks from the rails to the
VSS strap at x 1152.7 take horizontal tracks. Its nets were calibration write
and read data and one gated clock. The same global route on that run's tree
stage database, each in a flow variant of its own, stopped the same way with 30
iterations and ended with no overflow at the 35th with 60 or 100. Commit
8487d8d sets 60 (``GLOBAL_ROUTE_ARGS`` in ``flow/backend_config.mk``).

Whole run of commit 8487d8d
---------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` in a clean clone of
commit 8487d8d with an empty build folder, in one go: 3 h 2 min (``real
181m48s``), beside the CI run of commit 9473a5a and the global route trials
above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the flow's own lines)
   * - global route
     - 0 overflow in the first route and after the hold rounds; 214 delay
       cells for hold
   * - route
     - first detailed route 0 violations; two antenna rounds, 245 diodes; the
       last detailed route left no violations
   * - ECO round 1
     - 35 cells added, 4 resized, 1,531 removed (tie cells joined), 728 nets
       routed again, 0 violations at the end
   * - ECO round 2
     - 1 cell added, 373 nets routed again, 0 violations at the end
   * - sign-off
     - ``SIGNOFF FAIL pteropod_fes (not signed off): 28 passed; failed:
       electrical; not applicable: lock, frozen, rebuilt, levels, record``;
       ``goals`` 6 of 6, ``drc`` 3 of 3, ``lvs`` 25 of 25
   * - figures
     - power 79.5 mW, standard-cell area 658,927 um2, setup +0.366 ns (func
       and mbist, slow corner), hold +0.038 ns (fast corner), 35,981 placed
       cells, 57.5% utilization, static drop 10.19 mV (0.85%), BIST power
       45.8 mW
   * - project steps
     - four-state and scan shift simulation PASS, 8 scan chains, spares,
       decap, utilization and clock tree at both corners PASS (``clk`` skew
       0.555 ns slow, 0.281 ns fast); ``make check-delay-cells`` OPEN, 1,401
       at the bank and table inputs (a listed miss); ``make check-kit-rules``
       PASS; ``make check-reset-slew`` on the final database with the slow
       SPEF of its views, by hand after the run, PASS (0.332 ns at the reset
       pins, 0.371 ns at any load)

``electrical`` failed its 12 slew items (four modes, three corners)::

    fail slew/func/slow_1p08V_125C: 12 pins over; worst place7653/A 3.283 ns (at most 2.507), _35854_/Y 3.279 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 4 pins over; worst u_aperture_memory.g_bank[0].u_bank.u_macro/A_BIST_ADDR[4] 0.6649 ns (at most 0.476), u_aperture_memory.g_bank[2].u_bank.u_macro/A_BIST_ADDR[4] 0.6641 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_aperture_memory.g_bank[0].u_bank.u_macro/A_BIST_ADDR[4] 0.4957 ns (at most 0.38), u_aperture_memory.g_bank[2].u_bank.u_macro/A_BIST_ADDR[4] 0.4949 ns (at most 0.38)

The twelve pins at the slow corner, from the check's slew report: the net
from ``_35854_`` (``sg13g2_nand4_1`` at (897.12, 1417.50), in the channel
between banks 6 and 4) to ``place7653`` (``sg13g2_buf_1`` at (908.64,
1013.04), south of bank 6), 3.28 ns at both ends; ``A_BIST_ADDR[4]`` at banks
0, 2 and 4 (0.961, 0.960 and 0.775 ns) and ``A_BIST_ADDR[7]`` at the same
banks (0.775, 0.774 and 0.619 ns) against 0.595 ns; and the inputs
``write_data_q[41]`` and ``write_data_q[44]`` of the accumulator's write
register with their drivers ``_32850_`` and ``_32840_`` (2.644 to 2.516 ns)
against 2.507 ns. The layout of commit 9602bed passed ``electrical``; this
run's placement differs from it after the ring moved, and the ECO rounds
buffer for capacitance, clock slew and the reset trees' slew only. These
nets were not mended, and the run is not signed off.

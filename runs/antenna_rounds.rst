Antenna rounds of the route stage, in one session and resumed
=============================================================

The whole run of commit ae082bb (runs/whole_ae082bb.rst) left one antenna net
after the route stage's three repair rounds (30, 3 and 4 nets found before
rounds 0, 1 and 2), and its first ECO round closed it with a diode. This run
asks why the rounds leave a net: room for the diodes, or the router.

What was run
------------

- The whole ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` of
  commit 2c62ea6 (the same flow files as ae082bb) in a clean clone from an
  empty build folder; its route stage runs the rounds in the session of its
  first detailed route.
- A copy of that build folder, taken after its first detailed route had saved
  ``5_2_route_unrepaired.odb``, in a clone of 2c62ea6 whose
  ``flow/antenna.tcl`` had two added lines that keep a copy of the antenna
  report before each round (not committed), and ``make route-resume
  NUM_CORES=8``: the same rounds, started from the saved database in a new
  session (1 h 12 min on this machine, beside the whole run).

The reports were summarised by net, pin, layer and ratio with a short script
kept outside the repository; the counts below are the flow's own lines.

Results
-------

.. list-table::
   :header-rows: 1

   * - Route stage
     - Nets before round 0
     - before round 1
     - before round 2
     - after round 2
     - Diodes
   * - in the session of the first route (whole run of 2c62ea6, as ae082bb)
     - 30
     - 3
     - 4
     - 1
     - 199
   * - resumed from ``5_2_route_unrepaired.odb``
     - 30
     - 1
     - 1
     - 0
     - 181

Both started from the same database and took the same first round
(``antenna: round 0, 106 gates, 1380 decap cells taken out``); they part at
the reroute after it. The resumed stage ended ``antenna: 3 repair rounds,
181 diodes in the design``, ``antenna: the last detailed route left no
violations``, ``[INFO ANT-0002] Found 0 net violations.``

The 30 nets of round 0 break the cumulative ratio of 200 by 200.42 to 863.90
(Metal4 24 pins, Metal3 8, Metal5 7, TopMetal1 4, Metal2 1), nearly all at
gates of one-drive cells (``sdfrbpq_1``, ``o21ai_1``, ``nand2_1``,
``buf_1``); after the global route's own repair (margin 50, 103 diodes)
its check had counted none. In the resumed stage:

- before round 1, ``net11155``: four ``nand2_1`` B pins on Metal3 at 203 to
  209. In round 0 the same net broke the rule at another of its gates
  (``_35950_/B``, Metal4, 341.91); the diode beside that gate made the router
  take the whole net again, and its other gates came out on new Metal3 pieces
  just over the limit.
- before round 2, ``net10096``: one ``o21ai_1`` A2 pin on Metal4 at 453.41, a
  net in no earlier list, rerouted beside the repaired ones.

Finding
-------

The rounds have room: no round reported a diode that it could not place
(61, 16 and 1 diodes in the resumed rounds, 61, 25 and 10 in the session's). What is left after three rounds is made by the reroutes themselves,
which re-form the pieces of each repaired net and of some of its neighbours,
so one first route ends with one net or with none depending only on whether
the stage goes on in its own session or from the saved database. ``make
signoff`` runs the stage in one session, so its route stage leaves one net
for the first ECO round, which repairs and reroutes it in the same way.

It also shows that ``make route-resume`` does not repeat the in-session
route stage bit for bit: a build folder resumed that way holds a different
routed database, which passed the stage's own marker check here and was not
signed off.

Not changed and not run: a fourth round, or a diode beside every gate of each
net that a round reroutes (the mechanism of ``net11155``). Either changes the
route stage of the signed-off flow and would need a new whole run; neither
was tried.

A stricter antenna deck on the last ECO round's GDS
----------------------------------------------------

The sign-off command's guide (closing, ihp-sg13g2) gives a stricter copy of
the kit's antenna deck, which passes a gate's ratio on a layer only where
the connected piece holds a diode, not wherever the gate has one (an edit of
three lines), and says that a ratio up to 220 against the limit of
200 may stand. It was run, as a run-time copy outside the repository, on
``6_final.gds`` of ``chip_eco`` from the whole run of 2c62ea6 (``klayout -b
-r strict.drc``, 6 threads, 22 minutes). It marked one gate, in rules
``Ant.b`` on Metal4, Metal5, TopMetal1 and TopMetal2 (the same two gate
shapes, 8 markers): cumulative ratio 200.54 (Metal2 4.30, Metal3 40.28,
Metal4 155.38), no diode on the piece. The gate is in ``_35810_``
(``sg13g2_o21ai_1``); ``check_antennas -net net10097`` on the same database
gives its pin ``A2`` a cumulative Metal4 ratio of 199.96 and the net no
violation. The two differ by 0.3% in the gate area they divide by; the
sign-off ``antenna`` check passes. This gate is 0.27% over the stricter
deck's limit and is left as it is; a diode on ``net10097`` beside
``_35810_`` in an ECO round would clear it, at the cost of a new sign-off.

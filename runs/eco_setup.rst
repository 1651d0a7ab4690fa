Setup repair in the ECO query
=============================

The ECO query listed setup misses as ``# open`` comments and made no edit
for them. On ``chip_eco1`` the worst setup path in func and mbist at the slow
corner has 0.108 ns. It runs from ``u_mbist_controller.bist_expect`` through
the broadcast buffers and the compare logic to bank 0's collar
``bist_fail``, and its largest stage is ``place8509``, a ``sg13g2_buf_1``
that drives a routed net of 174 fF in 0.82 ns. Several other banks'
``bist_fail`` registers are within 0.2 to 0.5 ns, so a later run of the same
design can miss there.

The query now resizes cells on such paths. Each slow-corner session writes,
for every endpoint under ``SETUP_MARGIN``, the cells of its worst path
(``setup_path``: instance, master, load, slew, delay, and whether the cell
may change), and times every larger master of a free cell's footprint in
its place, one at a time (``setup_option``: the endpoint's slack and the
slow-corner hold slack through the cell). A cell is not free when it is
dont_touch, a clock tree cell, a pad, a macro, a spare or a register; a
master is left out when the platform's liberty lacks it or
``DONT_USE_CELLS`` names it. The fast-corner sessions write the worst hold
slack through every cell that could be resized (``hold_through``).
``flow/eco_list.tcl`` takes the endpoints worst first, counts the gains of
resizes already chosen, and then gives the cell with the largest gain the
smallest master that covers what is left, as ``eco::resize INSTANCE
MASTER``. A resize whose gain would take the hold slack through the cell
under ``HOLD_MARGIN`` is left out. In the forecast sessions the nets of a
resized cell keep their extracted parasitics, since a Steiner estimate gave
``place8509``'s net 97 fF of wire where extraction found 171.

Query with a margin of 0.5 ns
-----------------------------

``flow/eco_find.sh`` on the final database of ``chip_eco1`` with
``SETUP_MARGIN=0.5``, raised so that the ``bist_fail`` endpoints count as
misses, ``HOLD_MARGIN=0.04`` and three sessions at a time took 6 min 33 s.
Func and mbist each had 10 endpoints under 0.5 ns and timed 205 options;
shift and capture each had ``out_clk`` at 0.335 ns, whose path holds only
the output pad. The list has the 7 hold edits of the round and 9 resizes,
and the sessions with the first list applied left nothing to add:

.. code-block:: text

   # u_aperture_memory.g_bank[0].u_bank.u_collar.bist_fail$_DFFE_PN0P_/D in func: 0.108 ns, 0.392 short; place8509 sg13g2_buf_1 to sg13g2_buf_2, 0.486 ns
   # u_aperture_memory.g_bank[4].u_bank.u_collar.bist_fail$_DFFE_PN0P_/D in func: 0.457 ns, 0.043 short; 0.366 ns from resizes above
   # not repaired: out_clk in shift: 0.335 ns, 0.165 short; no cell on the path can take a larger master
   # place8509, sg13g2_buf_1 driving 0.1737 pF in 0.8187 ns
   eco::resize place8509 sg13g2_buf_2
   eco::resize place10324 sg13g2_buf_4
   eco::resize place8521 sg13g2_buf_8
   eco::resize place8616 sg13g2_buf_2
   eco::resize place8452 sg13g2_buf_2
   eco::resize place8615 sg13g2_buf_2
   eco::resize place8454 sg13g2_buf_2
   eco::resize place8449 sg13g2_buf_2
   eco::resize _49597_ sg13g2_nor3_2

   # forecast with the edits, worst hold and setup slack (ns), and as routed
   # func slow: hold 0.2431, setup 0.5224 (as routed 0.2431, 0.1078)
   # func fast: hold 0.0483, setup 2.8751 (as routed 0.0483, 2.8751)
   # mbist slow: hold 0.2431, setup 0.5224 (as routed 0.2431, 0.1078)
   # shift slow: hold -0.1648, setup 0.3349 (as routed -0.1811, 0.3349)

The endpoints in mbist at the slow corner, as routed and in the forecast
(func gives the same figures):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - As routed (ns)
     - Forecast (ns)
   * - bank 0 collar ``bist_fail``
     - 0.108
     - 0.593
   * - bank 6 collar ``bist_fail``
     - 0.201
     - 0.567
   * - bank 2 collar ``bist_fail``
     - 0.247
     - 0.604
   * - ``slot_sample[13]``
     - 0.266
     - 0.618
   * - bank 0 ``read_enable``
     - 0.267
     - 0.676
   * - ``slot_sample[12]``
     - 0.323
     - 0.808
   * - bank 2 ``read_enable``
     - 0.448
     - 0.774
   * - bank 4 collar ``bist_fail``
     - 0.457
     - 0.823
   * - bank 2 ``memory_enable``
     - 0.489
     - 0.765
   * - correction table collar ``bist_fail``
     - 0.489
     - 1.088

The list's estimates match the forecast to 1 ps (bank 0: 0.108 + 0.486 =
0.594, forecast 0.593). Hold at the fast corner through the resized buffers
fell by 0.06 to 0.13 ns, to 0.627 ns at the least (``place8615``), and the
worst fast-corner hold of every mode is unchanged. The shift and capture
hold figures at the slow corner come from the round's delay cells.

Margin of 0.1 ns and a malformed finding
----------------------------------------

With ``SETUP_MARGIN=0.1``, the round's setting, the same query (6 min)
found no endpoint under the margin in any mode and wrote the 7 hold edits
and no resize.

A copy of the findings with the delay field of ``place8509``'s
``setup_path`` line emptied stopped ``flow/eco_list.tcl`` with status 1 and
an empty list:

.. code-block:: text

   eco_list: field 8 of setup_path in mbist slow is no number: setup_path  u_aperture_memory.g_bank[0].u_bank.u_collar.bist_fail$_DFFE_PN0P_/D  0.107816  place8509  sg13g2_buf_1  0.1737  1.097612    free

A session whose edit list asks for ``eco::resize place8509 sg13g2_buf_3``
stopped with ``eco: no master sg13g2_buf_3``, and one for
``sg13g2_IOPadIn`` with ``eco: sg13g2_IOPadIn is a dont-use cell
(sg13g2_IOPad*)``.

Routed effect of the resizes
----------------------------

``flow/eco.tcl`` (the ECO round's stage, 4 threads) routed the nine
resizes alone, without the hold edits, on ``chip_eco1``'s final database
of the run of commit 3045394, as a round ``chip_eco2`` in a clone of commit
d6b8571. The legalizer moved one cell by 6.2 um. The round rerouted 614 nets
(the resized cells' nets and, as every round, the nets on memory pins that
lie on a gcell edge); the first detailed route ended with 0 violations, then
two antenna rounds (3 and 2 nets, 17 diodes) left 0 nets over the ratio. The
stage took 3 h, most of it in the second antenna round's detailed route,
which ended with one violation:

.. code-block:: text

   violation type: Short
   	srcs: net:_00033_ net:VSS
   	bbox = (1749.9800, 1903.1200) - (1750.1800, 1905.1200) on Layer Metal5

The stage went on without a word about it. The route stage and each ECO
round now stop when their last detailed route leaves a marker
(``flow/route_markers.tcl``, shown failing on this report and passing on
an empty one).

``signoff run --only slack,routing -D results=...chip_eco2`` on the round,
func at the slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - ``chip_eco1``
     - Forecast
     - Routed
   * - worst setup, any endpoint
     - 0.108
     - 0.522
     - 0.528 (bank 0 ``memory_enable``)
   * - bank 0 collar ``bist_fail``
     - 0.108
     - 0.593
     - 0.721
   * - bank 6 collar ``bist_fail``
     - 0.201
     - 0.567
     - 0.555

The routed worst setup is within 0.006 ns of the forecast. Hold stays as
on ``chip_eco1`` (-0.181 ns at six scan heads in shift and capture at the
slow corner), since the list held no hold edits. Sign-off's ``routing``
check failed on the short (``shorts: 1 shorts: VSS to _00033_ on Metal5 at
1750.080 1904.120 um``). The GDS, DRC and LVS were not run on this round.

Not run
-------

In the query test above, ``flow/eco.tcl`` was not run; the routed effect
is the section before. No second round of resizes from
the sessions with the first list applied, and no resize left out for hold,
occurred in this test. ``scripts/eco_forecast.tcl`` sets no
``DONT_USE_CELLS``, so ``eco::resize`` stops there.

Outline at 52%
==============

The core was set by the bank row (140 + 784.48 + 140 + 784.48 + 40 =
1,889 um), which put the chip at 50.9% starting utilization. The frozen
netlist needs a square core of 1,868.8 um at 52%, about 20 um narrower than
that row.

Where the 20 um come from
-------------------------

The three strips beside the banks were measured on the placed ``base``
database, over the height of the bank array:

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Cells
     - Cell area
     - Use
   * - ADC corner
     - 140
     - 87
     - 1.0%
     - write feed to the west column
   * - spine
     - 140
     - 961
     - 15.6%
     - write broadcast, read bus; congestion map at 80 to 90% of its tracks
       (finding R9)
   * - east channel
     - 40
     - 34
     - 2.4%
     - routes to the north-east pads

The ADC corner is nearly empty of cells and has Metal2, Metal4 and
TopMetal1 tracks to spare, while the spine is the most crowded channel of the
chip. The ADC corner went from 140 to 115 um, which leaves the bank row at
1,864.0 um against a core of 1,869.12 um.

``flow/core_area.tcl`` now sizes the core from the cells alone and stops the
floorplan if the bank row does not fit. With 53% in a copy of the script:

.. code-block:: text

   core_area_53.tcl: ERROR core area: the bank row needs 1863.96 um, the core is 1851.36 um

The macro halos were one blockage over each macro and its ring. On the smaller
core the stock macro placer, which only checks the fixed macros here, counted
the macro area twice and stopped (``MPL-0065 The movable cells do not fit in
the macro placement area``, at any target utilization up to 1.0). The halos
are now four strips around each macro, and the step passes
(``MPL-0017 No unfixed macros``).

Result
------

Floorplan of variant ``chip``, from the placement stage's log and the
floorplan check:

.. code-block:: text

   core area: cells 463797 um2, macros 1352287 um2, bank row 1864.0 um, core 1869.1 x 1871.1 um, die 2594 um
   floorplan: core 1869.12 x 1871.10 um, die 2594.00 um, utilization 55.4%
   FLOORPLAN PASS: 251 checks

.. list-table::
   :header-rows: 1

   * - 
     - ``base``
     - ``chip``
   * - core (um)
     - 1,889.28 x 1,890.0
     - 1,869.12 x 1,871.1
   * - die (um2)
     - 6,827,769 (2,613 square)
     - 6,728,836 (2,594 square)
   * - starting utilization
     - 50.9%
     - 52.0%
   * - placed utilization (cells and macros, with scan and taps)
     - 54.4%
     - 55.4%

The floorplan check holds the 115 um corner. Run on the old ``base``
placement it fails as it should:

.. code-block:: text

   floorplan fault: bank array starts 140.10000000000002 um from the west edge, not the 115 um ADC corner
   FLOORPLAN FAIL: 1 faults in 251 checks

Every side still takes its pads: 1,954 um lie between the corner cells of a
side, so the 23 pads of the north and east sides stand at 85 um.

The IR-drop feed points of the sign-off configuration are strap ends beside
the core supply pads, so they moved with the outline. ``make feed-points``
(``scripts/feed_points.tcl``) derives them from the database; on ``chip``
they moved 19 um against ``base``, as the die did.

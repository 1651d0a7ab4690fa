Antennas after detailed routing
===============================

On ``base`` the flow's antenna repair after routing found no room for diodes
beside the decap and took five rounds (31, 6, 3, 2 and 2 nets), each a
detailed route of 25 to 35 minutes; the last two nets were closed by a
``sg13g2_buf_16`` placed by hand before each gate in the ECO.

Macro pins
----------

The SRAM abstracts give antenna figures for every pin: all 284 inputs of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and all 278 of
``RM_IHPSG13_1P_64x64_c2_bm_bist`` carry ``ANTENNAGATEAREA`` (0.20085 um2 on
Metal2 for ``A_DIN[0]``) with ``ANTENNAMAXAREACAR``, and all 64 outputs of
each carry ``ANTENNADIFFAREA``. ``check_antennas`` and the sign-off check
therefore count the nets into and out of the macros, unlike a hardened
block's abstract, and no diode was added beside the macro pins for them.

Room for the diodes
-------------------

Decap fills every gap of four sites or more before the router runs, so that
Metal1 stays clean. After routing, ``flow/antenna.tcl`` now takes out the
plain fill cells and every decap cell within 10 um of a gate on a violating
net, repairs with a ratio margin of 30, puts decap back into every gap that
the diodes leave, and routes again. The repair after global routing takes a
ratio margin of 50 (30 before).

Variant ``chip2`` (runs/tree_and_hold.rst), 8 threads:

.. code-block:: text

   [INFO ANT-0002] Found 52 net violations.
   [INFO ANT-0001] Found 76 pin violations.
   antenna: round 0, 177 gates, 2595 decap cells taken out
   [INFO GRT-0015] Inserted 158 diodes.
   ...
   [INFO ANT-0002] Found 9 net violations.
   [INFO ANT-0001] Found 13 pin violations.
   antenna: round 1, 36 gates, 742 decap cells taken out
   [INFO GRT-0015] Inserted 21 diodes.

The first round found room for every diode that the repair asked for, and
cut the violating nets from 52 to 9. The run was stopped in its second round
and taken up again from its saved route beside the whole sign-off run of
commit 3045394, which reached the same 52 nets after its first route. With
64 router iterations that first route, and the reroute of the first repair
round, ended with no routing violation; at 40 each had ended on one (a
TopMetal1 spacing and a Metal5 short).

What is left
------------

The nine nets left after the first round break the rule on TopMetal1, with
cumulative ratios of 337 to 2,542 against 200: bank 3's address
(``u_aperture_memory.g_bank[3].bank_address[2]``, 2,059), the write data
that runs from the spine to the east column's channels
(``write_a_word_data[31]``, 2,542) and four other nets that cross a bank row.
The detailed router takes these nets over the banks on TopMetal1, which the
global route's estimate did not show: the repair after global routing, at a
margin of 50, found only 2 nets. ``write_a_word_data[29]`` broke the rule
both before and after the first round. Each further
round costs another detailed route of 30 to 45 minutes, so the ECO takes what
the flow's rounds leave, with ``sg13g2_buf_16`` before the gate of a net that
already has a diode (runs/eco_query.rst). The check of one such net shows the mechanism. Before the first round,
``write_a_word_data[31]`` reached TopMetal1 with a partial ratio of 575 and
an allowed ratio of 12,648, since its TopMetal1 piece also joined the
driver's diffusion; after the reroute the same gate broke the rule at 200,
and the round's report lists TopMetal2 on these nets. A TopMetal1 piece that
reaches the driver only through TopMetal2 is joined to the gate alone when
TopMetal1 is etched. Global routing uses 2.2% of TopMetal2 for signals, so
taking TopMetal2 off signal routing (the pads' core pins are on Metal2 to
Metal4) would leave TopMetal1 the top layer of every signal net, whose pieces
always reach the driver when they are made. That change was not run: it
needs a new global and detailed route, checked for the pad nets and for
congestion, and the floorplan check holds TopMetal2 as the top routing layer
today.

The flow's own route therefore does not yet end with no antenna violation
before the ECO.

Release 1.1: metal-only ECO on release 1.0
==========================================

Release 1.1 holds ``CTRL.run`` clear while memory BIST runs (the
specification, Memory BIST and Changes in release 1.1). It is made on
release 1.0's final database (``chip_eco``, 6_final) with one spare MUX2,
so that only metal and via masks change: ``make release-signoff``
(flow/release.mk), variant ``chip_1_1``. The source database is the one of
the clean-clone whole run of commit 2c62ea6 (the flow files of ae082bb,
runs/whole_ae082bb.rst), linked into the build folder; release 1.0 itself
was not rebuilt for this record.

The change
----------

The RTL patch (eco/release_1_1_rtl.patch) clears ``run_request`` in every
cycle with ``bist_busy`` set, which takes the same next state as refusing
the write, since BIST starts only with ``run`` clear. At gate level this is
one AND on the register's D input:
``D = bist_busy ? 0 : D(release 1.0)``.

The stage finds everything by query (flow/release_eco.tcl,
flow/release_eco_query.tcl), from names that synthesis keeps:

- the register ``u_spi_regs.run_request`` and its D net (``_02801_`` in this
  build, from an ``o21ai``);
- the BIST state: ``bist_busy`` is ``phase != IDLE`` and no net of that
  name survives synthesis, so every gate in the fan-out cone of the three
  ``u_mbist_controller.phase`` registers is evaluated from its Liberty
  function on all eight codes. Two nets carry "idle" and one "busy";
- the cluster: the complete, unused clusters (as ``scripts/check_spares.tcl``
  counts them) ranked by distance to the register's D pin plus distance to
  the nearest state pin, taking the first whose use leaves every core point
  within 200 um of another free cluster. The 18 nearer clusters would each
  leave a point 232 to 267 um from one; cluster 35, in the channel north of
  bank 6, leaves 195.6 um. Its MUX2 is wired as ``A1`` = the old D net,
  ``S`` = the idle net (``_28716_``), ``A0`` on its tie (low), ``X`` = the
  new net ``u_spi_regs.run_request_held`` to the register's D pin.

No cell was added, moved, removed or resized. Five nets change: the old D
net, the new net, the idle net, and the cluster's two tie nets, each of
which lost a pin.

Routing
-------

The router rewrites every net's wiring when it saves, so the five nets are
routed in a scratch database read from the patched database's DEF
(flow/release_eco_route.tcl). Every other routed net is held there as
special wiring, its wire paths and its 66,846 patches (``RECT``) copied
onto special wires, so that the router can neither move nor cross it. The
global router counts that wiring as blockage and then routed the long nets
over bank 6 (45 shorts with the bank's supply pins); the guides are drawn
instead by ``eco_guides``: a net whose pins lie on both sides of a row of
memories gets a corridor through the gap nearest its pins (the spine between
banks 6 and 7), every box 10 um clear of the memories. Layers Metal2 to
Metal4; the router ended with no violation.

The five nets' wiring is then copied path by path into the patched database
(flow/release_eco_splice.py), which checks that each copy has the scratch
route's shapes and that every other one of the 38,899 nets has release
1.0's wiring, shape by shape. ``check_antennas`` finds no violation (the
stage stops on any, since a diode would be a new cell).

A first build held the wire paths but not the patches, which the wire path
iterator leaves out; the router then ran ``_28716_`` into a Metal3 patch of
bank 6's ``read_data[62]`` net, and sign-off's LVS reported the short
(24 of 25 items). The patches are held since then.

Fill
----

Release 1.0's fill of Metal1 to Metal5 and Activ is kept
(flow/release_fill.py): a fill shape within 0.42 um of metal that the new
layout adds is taken out, and the room freed is filled again with 1 um
squares where the rules allow. The TopMetal fill is made again by the kit's
script on layers that the change leaves alone.

Results
-------

``make release-eco release-gds release-views`` with the ECO scripts of
commit eef31fb (the same as in dbb3e30), then ``signoff run --record -j 10
signoff/pteropod_fes_1_1.toml`` and the project's scripts, by hand in the
order that ``make release-signoff`` runs them.

Stage lines: "2 nets carry idle and 1 busy, of 20 nets in the cone of
u_mbist_controller.phase*"; "cluster 35, 1109.1 um from the register and a
state pin; farthest core point near it 195.6 um from a free cluster after its
use"; "38899 nets held, with 66846 patches"; router violations 70, then 0;
"5 nets spliced, 38899 other nets as release 1.0 wired them"; 0 antenna
violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``chip_eco``)
     - Release 1.1 (``chip_1_1``)
   * - cells added, removed, moved, resized
     - (start)
     - 0, 0, 0, 0 (sign-off ``frozen`` and ``goals``)
   * - nets rerouted
     - (start)
     - 5, against a bound of 5
   * - setup WNS, slow corner
     - +0.136 ns (func, mbist)
     - +0.135 ns (func, mbist), +0.139 ns (shift, capture)
   * - hold WNS
     - +0.044 ns (fast)
     - +0.044 ns (fast)
   * - the new path to ``run_request``, slow corner
     - (none)
     - setup slack 1.266 ns from ``u_spi_regs.command_hold[8]``; the old D
       net, 1.1 mm from its ``o21ai_1`` to the MUX2, has a 2.447 ns slew
       against Liberty's 2.507 ns
   * - spare cells (``scripts/check_spares.tcl``)
     - 186.3 um, 73 clusters
     - 195.0 um, 72 complete clusters (cluster 35 counted incomplete)
   * - clock tree (``scripts/check_clock_tree.tcl``)
     - ``clk`` 2.901 to 3.164 ns, skew 0.263 ns
     - the same figures
   * - BIST power (``scripts/power_bist.sh``)
     - 72.151 mW, IR drop 0.77%
     - 72.151 mW, IR drop 0.77%
   * - decap, utilization, scan chains, four-state and scan shift simulation
     - pass
     - pass (utilization 57.9%, 8 chains of 613 to 614 registers)

Setup and hold were not repaired: the new paths need neither.

Sign-off of ``pteropod_fes_1_1``
--------------------------------

``signoff run --record -j 10 signoff/pteropod_fes_1_1.toml``: ``SIGNOFF PASS pteropod_fes_1_1: 31 passed; not applicable: rebuilt, levels, record``. Its checks, as they ended:

- N/A rebuilt: no [[rebuilt]] view is listed
- PASS lock: 1 of 1 items passed, 0 s
- PASS design: 14 of 14 items passed, 2 s
- PASS size: 2 of 2 items passed, 19 s
- PASS structure: 6 of 6 items passed, 36 s
- PASS bench: 17 of 17 items passed, 101 s
- PASS placement: 3 of 3 items passed, 156 s
- PASS equiv: 6 of 6 items passed, 163 s
- PASS crossings: 11 of 11 items passed, 176 s
- PASS antenna: 1 of 1 items passed, 179 s
- PASS parasitics: 3 of 3 items passed, 226 s
- PASS electrical: 37 of 37 items passed, 231 s
- PASS corners: 18 of 18 items passed, 238 s
- PASS slack: 84 of 84 items passed, 239 s
- PASS frozen: 12 of 12 items passed, 254 s
- PASS coverage: 3 of 3 items passed, 258 s
- PASS grid: 11 of 11 items passed, 286 s
- PASS clocks: 38 of 38 items passed, 490 s
- PASS constrained: 33 of 33 items passed, 490 s
- PASS exceptions: 3 of 3 items passed, 490 s
- PASS sdc: 44 of 44 items passed, 511 s
- PASS gatesim: 24 of 24 items passed, 875 s
- PASS power: 5 of 5 items passed, 975 s
- PASS macros: 11 of 11 items passed, 1034 s
- PASS lvs: 25 of 25 items passed, 1797 s
- PASS ir: 2 of 2 items passed, 1974 s
- PASS mutants: 2 of 2 items passed, 2035 s
- PASS routing: 6 of 6 items passed, 2157 s
- PASS rtl: 6 of 6 items passed, 2199 s
- PASS drc: 3 of 3 items passed, 4541 s
- N/A levels: no macro is a hardened block with a gds and no netlist
- PASS goals: 8 of 8 items passed, 0 s
- PASS faults: 1 of 1 items passed, 62 s
- N/A record: 20 figures were written to runs/signoff.csv, not compared


The layers whose GDS differs from release 1.0's (``scripts/gds_layer_diff.py``
on the two sealed and filled GDS files, 37 minutes): Metal1 (8/0, 0.032 um2: the Metal1 enclosure of new Via1 cuts on cell pins), Via1 (19/0), Metal2 (10/0 and its fill 10/22), Via2 (29/0), Metal3 (30/0, 30/22), Via3 (49/0) and Metal4 (50/0, 50/22), 10 of the 57 layer and datatype pairs of the two files, all between x 1,071 and 1,279 um and y 661 and 1,417 um; every base layer, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and their fill are release 1.0's. The revision needs seven masks: Metal1 to Metal4 and Via1 to Via3.

The frozen table lists Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2;
Via4 is unchanged too by the comparison above but is not listed. The
committed ``runs/signoff.csv`` gained the 20 rows of ``pteropod_fes_1_1``
from this run (``record`` was not applicable, having no earlier row); release
1.0's rows are unchanged.

The whole run of commit f113eb7
--------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` of a clean clone
of commit f113eb7 with an empty build folder, 09:15 to 15:00 on this
machine: release 1.0 rebuilt to ``chip_eco`` and its ECO rounds, then
``make release-signoff`` beside release 1.0's sign-off.

- ``SIGNOFF PASS pteropod_fes: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, record``
- ``SIGNOFF PASS pteropod_fes_1_1: 30 passed; not applicable: lock, rebuilt,
  levels, record`` (frozen 12 of 12, goals 8 of 8, slack 84 of 84, gatesim
  24 of 24, lvs 25 of 25, drc 3 of 3; lock is not applicable in a clone
  with no lock to compare)
- the 40 figures written to ``runs/signoff.csv`` equal the committed file
  byte for byte (``git diff`` empty in the clone)
- release 1.0's scripts: BIST power 72.151 mW, spares 186.3 um (73
  clusters), check_scan 8 chains, decap, utilization 51.9% and 57.9%, clock
  tree ``clk`` 2.901 to 3.164 ns, four-state and scan shift simulation: all
  pass
- release 1.1's scripts: BIST power 72.151 mW, spares 195.0 um (72 complete
  clusters, cluster 35 in use), check_scan, decap, utilization, clock tree,
  four-state and scan shift simulation: all pass; hand-off views in
  ``build/flow/views/chip_1_1``
- ``build/release_masks.txt``: the same ten differing layer pairs and areas
  as above

Release 1.1 is commit f113eb7. The splice check compares wire paths, not
patches; patches of the other nets come from release 1.0's database
untouched, and LVS and DRC read the GDS whole.

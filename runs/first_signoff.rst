First routed database and its sign-off
======================================

Run ``be``: the ``base`` placement of commit 4ac1a88 taken through the back
end as it stood at commit 4ba5fd0 (hold margin 0.1 ns at both corners, no
setup, slew or capacitance margin, antenna repair by ``flow/antenna.tcl``),
on 8 threads, to the sealed and filled GDS and the hand-off views. The
placement predates the scan-input hold constraint of commit e26ec3f.

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool's figures
     - Time
   * - clock tree and repair
     - ``Inserted 1946 hold buffers``
     - 
   * - global route and repair
     - ``Inserted 77 buffers in 78 nets``, ``Inserted 380 hold buffers``,
       21 delay cells by ``flow/global_route.tcl``; antenna violations
       245, 46, 3, 0
     - 
   * - detailed route
     - ``Number of violations = 12493`` in the first pass, 0 at the end;
       2,604,893 um of wire, 269,052 vias
     - 42 min
   * - antenna repair after routing
     - 35, 8, 2 and 0 nets over the rule in three rounds, 215 diodes
     - 71 min
   * - seal ring, metal fill, Activ and GatPoly fill
     - 
     - 10 min, then 48 min for the tiled Activ fill
   * - final database
     - ``Design area 2027057 um^2 57% utilization``
     - 

The route stage took 1 h 54 min in all (``Elapsed time: 1:54:09``).

Sign-off
--------

``signoff run`` on this database with the sealed and filled GDS, every layout,
deck, logic and timing check (function checks were run on their own, see
signoff_before_routing):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 37 items passed
         fail slew/func/slow_1p08V_125C: 176 pins over; worst u_aperture_memory.g_bank[3].u_bank.address_q[7]$_DFF_PN0_/D 4.441 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 38 pins over; worst place11423/X 451.1 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 20 pins over; worst u_aperture_memory.g_bank[0].u_bank.u_macro/A_BIST_ADDR[0] 0.596 ns (at most 0.476)
   PASS  equiv        6 of 6 items passed
   FAIL  slack        66 of 84 items passed
         fail setup/func/slow_1p08V_125C: -2.3388 ns (at least 0), u_aperture_memory.return_select[4]$_DFF_PN0_/Q to u_aperture_memory.slot_sample[2]$_DFF_PN0_/D; 24 of 11464 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.14381 ns (at least 0), u_mbist_controller.bist_address[1]$_DFFE_PN0P_/Q to u_aperture_memory.g_bank[6].u_bank.u_macro/A_BIST_ADDR[1]; 14 of 11337 endpoints miss
         fail output_setup/shift/slow_1p08V_125C: -0.01706 ns (at least 0), u_clock_control.out_clock$_DFF_PN0_/Q to out_clk
         fail removal/shift/slow_1p08V_125C: -0.47536 ns (at least 0), rst_n to u_clock_control.u_core_reset.stage_2$_DFF_PN0_/RESET_B
         fail hold/shift/slow_1p08V_125C: -1.2712 ns (at least 0), adc_data_a[7] to u_aperture_memory.g_bank[2].u_bank.write_data_q[2]$_DFF_PN0_/SCD; 12 of 11458 endpoints miss
   PASS  corners      18 of 18 items passed
   PASS  crossings    11 of 11 items passed
   PASS  grid         11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       34 of 38 items passed
         fail slew/func/typ_1p20V_25C: 196.28 ps (at most 150), u_aperture_memory.g_bank[4].u_bank.read_data[37]$_DFF_PN0_/CLK; 2 of 4905 pins over
   PASS  constrained  33 of 33 items passed
   PASS  sdc          44 of 44 items passed
   PASS  power        5 of 5 items passed
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['TopMetal2', 289.0, 1361.0] lies on no wire of VDD
   PASS  lvs          25 of 25 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 7 items passed
         fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
         fail rule/M3Fil.h: 5 of '5.18. M3Fil.h: ...'
         fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: ...'
         fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: ...'

The deck found nothing else: the seal ring, the Activ fill, the pad ring and
the routing are clean. The drc check took 103 minutes and lvs 35, beside
other runs on the machine.

With the feed points moved (below), ``signoff run --only power,ir`` on the
same database gave:

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=106.58 (pad_power_mw 37.17, macro_power_mw 5.24, clock_power_mw 25.69), ir_drop_pct=0.98, ir_drop_mv=11.76

and ``scripts/power_bist.sh`` (the ``bist`` run from 356.6 to 532.5 us):

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=73.78 (pad_power_mw 7.56, macro_power_mw 15.39, clock_power_mw 25.86), ir_drop_pct=0.81, ir_drop_mv=9.73

BIST draws 66 mW in the core against 69 mW for the workload: the five BIST
groups keep it below the functional peak (review finding R10).

Diagnosis
---------

Slew, capacitance and setup at the slow corner. The worst setup path runs
through three nets that small cells drive over long distances (0.397 pF on a
``nor2b_2``, 0.273 pF on an ``a21oi_1``, slews of 2.5 to 3.5 ns). The repair
after global routing had found only 51 slew violations. Its estimate used the
platform's wire parasitics, fitted on small designs that hardly use the upper
layers. A least-squares fit of this run's extracted parasitics (max RC) to the
routed length of each of 9,077 nets on each layer gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Extracted C (fF/um)
     - Platform R (ohm/um)
     - Extracted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.133
     - 2.54
     - 2.40
   * - Metal3
     - 0.183
     - 0.180
     - 1.54
     - 1.31
   * - Metal4
     - 0.166
     - 0.174
     - 0.63
     - 0.92
   * - Metal5
     - 0.086
     - 0.198
     - 0.68
     - 0.87
   * - TopMetal1
     - none
     - 0.115
     - none
     - 0.33
   * - TopMetal2
     - none
     - 0.112
     - none
     - 0.22

Metal5 carries a quarter of the wire (646 mm), at more than twice the
estimated capacitance, and the long nets go there.

Removal of ``rst_n`` in shift and capture. The test modes time ``rst_n``
against the tester clock; the flow's constraint took it out of hold, as the
functional mode does, so nothing repaired it.

Scan-input hold in shift. The placement predates the constraint that gives
the flow these paths (commit e26ec3f).

SRAM BIST address hold at the fast corner and slew at the typical corner.
The shared BIST address nets reach several banks; the flow repairs slew at
the slow and fast corners only, and the pin limits of the memories are
tighter at the typical corner (0.476 ns) than the slow corner's default.

Metal density. The kit's fill script spaces 1 um squares 1.5 to 2 um apart
on a fixed grid; routing over the logic leaves strips of 1.8 to 2.5 um
between wires, and Metal2 is kept light by the global router's adjustment,
so few squares fit there.

``ir``. The configured feed points were placed by the pad positions, not on
the database's wiring: the core ring's straps meet the pad ring's supply
rail every 110 um or so, and no strap ends at the centre of a supply pad.

Fixes
-----

- ``flow/layer_rc.tcl``, generated by ``scripts/fit_layer_rc.py`` from this
  run, replaces the platform's wire parasitics in every stage, per corner
  (median error 12% a net); repairs keep a setup margin of 0.2 ns and slew and
  capacitance margins of 30% (commit 9be2cd8, e607856).
- ``constraints/flow.sdc`` times ``rst_n`` on ``clk`` with the test modes'
  minimum input delay, for the repair (e607856).
- Antenna repair with a ratio margin of 30 at global route and 10 after
  detailed routing (e607856).
- Activ and GatPoly fill keep out of the placed cells' outlines instead of
  sizing every device shape: one minute on this GDS instead of 48
  (5c170f8).
- The power sources are the strap ends on either side of each supply pad,
  read from this database (4aae3df).
- ``flow/fill_metal.drc`` fills Metal1 to Metal5 with the kit's keep-outs,
  the least fill spacing, bars along the routing direction and an origin
  for each free strip. On this database the worst window reads 26.3% on
  Metal2, 30.5% on Metal3 and 45.8% on Metal4 (measured by a script of
  window areas, not by the deck). Each fill layer runs in a process of its
  own: the GDS step took 9.5 minutes (0022dfb).

Whole run of release 1.2's candidate, commit 864159f
====================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` in a clean clone of
commit 864159f from an empty build folder (started 23:55 UTC). It built the
chip through routing and stopped in the first ECO round's query: an antenna
violation's pin was written to the edit list with the report's escapes
(``out_data\[2\]``), and the edit found no pin by that name (STA-0363). Commit
4fbd47f changes ``flow/eco_find.tcl`` alone, an input of the ECO rounds and of
no earlier stage; the clone was brought to 4fbd47f and the same command went on
in the same build folder at 01:47, its content stamps keeping every stage
before the ECO. So the run is not one uninterrupted ``make signoff`` from an
empty folder; every stage it kept has the inputs of 4fbd47f.

Result: ``SIGNOFF FAIL pteropod_fes (not signed off): 26 passed; failed:
parasitics, clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
record``. The three goals are met; the delay-cell target is missed. The
figures it wrote to its clone's runs/signoff.csv are not committed, since the
run is not signed off; runs/signoff.csv keeps release 1.0's and 1.1's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the flow's own lines)
   * - synthesis to placement
     - 31 s of synthesis, 2 min 44 s of global placement; the placement
       repeats the one of runs/clock_schedule.rst
   * - tree (5 min 8 s, then three hold sessions)
     - gated trees: 685 leaves to ``sg13g2_buf_4``, 328 to ``sg13g2_buf_8``;
       three clock nets split for fanout (the trunk's end, 23 loads; two
       gated roots, 32); ``clk`` 2.864 to 3.325 ns slow, skew 0.460 ns; delay
       cells 2,035 (bank 1,124, table 301, scan 306, formatter 57, reset 2,
       other 245); the same figures as the trial on the same placement
   * - global route (14 min 36 s)
     - 0 overflow after the full route that follows the hold step; 18 delay
       cells from the per-pin step (four ADC capture inputs left, setup 0.73
       to 0.76 ns); antenna repair with 311 dont_touch nets released
   * - route (1 h 10 min)
     - first detailed route 0 violations; antennas 44 nets, then 13, 3 and 1
       after three rounds, 384 diodes; the last detailed route left no
       violations
   * - ECO round 1 (``chip_eco1``)
     - query: worst hold -0.745 ns (slow, shift and capture, ADC capture
       inputs), -0.039 ns fast; worst setup +0.214 ns (shift, capture) and
       +0.263 ns (func, mbist) at slow; 1 antenna net. 18 edits, 23 cells:
       delay cells at 11 ADC capture inputs, three memory address pins and
       two ``out_data`` inputs, and a ``sg13g2_buf_16`` in front of
       ``u_output_formatter.out_data[2]`` CLK for the antenna; 634 nets
       rerouted, no violation
   * - ECO round 2 (``chip_eco``)
     - query: worst hold +0.0094 ns (slow, shift and capture), +0.036 ns
       fast; setup +0.214 and +0.259 ns; 0 antenna nets. 5 delay cells
       (three ADC capture inputs, two bank ``A_DIN``), 603 nets rerouted, no
       violation

Sign-off of ``chip_eco``
------------------------

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 36117 loaded nets have no or partial parasitics (unrouted or open?): spare_56_low_1
   FAIL  electrical   25 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_calibration.u_accumulator.u_macro/A_DOUT[6] 111.9 fF (at most 64)
         (the same pin in every mode and corner: 100.5 fF typical, 89.17 fF fast)
   FAIL  clocks       34 of 38 items passed
         fail slew/func/typ_1p20V_25C: 165.35 ps (at most 150), u_calibration.u_accumulator.write_data_q[21]$_DFF_PN0_/CLK; 4 of 4931 pins over
         (the same in mbist, shift and capture)
   PASS  lvs 25 of 25, drc 3 of 3 (2,096 s), routing 6 of 6, antenna 1 of 1, slack 84 of 84,
         power 5 of 5, ir 2 of 2, gatesim 24 of 24, rtl 6 of 6, mutants 2 of 2, goals 6 of 6,
         faults 1 of 1, and design, bench, coverage, crossings, corners, constrained, sdc,
         exceptions, macros, grid, placement, size, equiv, structure
   SIGNOFF FAIL pteropod_fes (not signed off): 26 passed; failed: parasitics, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record

Figures of its ``report.json``: power 78.885 mW at the typical corner over the workload's peak;
standard cells 653,090 um2; worst setup +0.2136 ns; worst hold +0.0402 ns;
32,041 cells after synthesis; wire 2,504,890 um.

The three misses, as read on the database:

- ``parasitics``: in the slow SPEF the tie net ``spare_56_low_1`` (a spare
  cluster's ``sg13g2_tielo`` to its flops and its mux's ``S``) is two pieces:
  the mux pin's node has no resistor to the rest. LVS passes, so the pieces
  join in the layout. The cause, found afterwards on this database: four path
  ends of the wire meet at one point on Metal2, and the extraction's ordering
  of the wire leaves the branch to the mux pin out there; a second route gave
  the same wires. The ECO now rewrites two of the ends as one path through
  the point (runs/eco_query.rst, "Capacitance, clock slew and wires in
  pieces").
- ``electrical``: ``A_DOUT[6]`` of the accumulator drives one ``sg13g2_buf_4``
  (``wire9967``) 223 um away by its pins, but 112 fF once routed, against the
  macro pin's 64 fF; the route runs round the table strip. The global-route
  repair kept it under its 70% margin by estimate; the timer reads the
  macros' limit as 6.4e-14 pF, since their Liberty writes it in farads. The
  ECO now puts a buffer at the pin, found from the extracted capacitance.
- ``clocks``: four registers of ``u_calibration.u_accumulator`` behind the leaf
  ``clkbuf_4_13__f_clk_gated_28``, a ``sg13g2_buf_8`` with its registers 342 um
  apart, see 0.165 ns of slew at the typical corner. Commit 18dbb0e keeps the
  tree builder's ``sg13g2_buf_16`` on leaves wider than 300 um (not yet run).

Goals and targets
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Target
     - This run
   * - ``power_mw`` (typical, peak workload)
     - 104.75
     - 95.0 at most
     - 78.89, met
   * - ``cell_area_um2``
     - 673,830
     - 660,000 at most
     - 653,090, met
   * - ``setup_slack_ns``
     - 0.136
     - 0.136 at least
     - 0.2136, met
   * - delay cells at the bank and table inputs (``make check-delay-cells``)
     - 1,584
     - 900 at most
     - 1,422, missed
   * - reset-pin slew, slow corner, extracted (``make check-reset-slew``)
     - 1.070 by this check on release 1.0's final database
     - 0.5 at most
     - 0.302, met
   * - memory BIST power
     - 72.15
     - below the workload's
     - 45.47, met

Power by group
--------------

The release 1.2 columns are generated by ``scripts/power_groups.py`` from the
``report.json`` of this run's sign-off and of its BIST power run
(``scripts/power_bist.sh``). The release 1.0 columns were read with the same
script from the ``report.json`` files of the whole run of commit f113eb7
(release 1.0's database, runs/release_1_0.rst), which were not kept when that
machine was replaced.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - release 1.0, workload
     - release 1.2, workload
     - release 1.0, BIST
     - release 1.2, BIST
   * - clock
     - 24.01
     - 14.59
     - 24.18
     - 13.34
   * - sequential
     - 28.73
     - 17.38
     - 24.36
     - 8.54
   * - combinational
     - 9.59
     - 7.95
     - 0.64
     - 0.64
   * - macro
     - 5.24
     - 1.79
     - 15.39
     - 15.39
   * - pad
     - 37.18
     - 37.18
     - 7.58
     - 7.56
   * - total
     - 104.75
     - 78.89
     - 72.15
     - 45.47

The core (all but the pads) draws 41.7 mW at the peak workload against 67.6 mW
in release 1.0, and 37.9 mW in BIST against 64.6 mW.

The project's steps after it
----------------------------

``make signoff`` ran every step after the sign-off command and exited 1
(sign-off and ``check-delay-cells`` failed). Lines read from its log:

- BIST power run: ``power`` 5 of 5 and ``ir`` 2 of 2, ``power_mw=45.466``.
- ``FOUR-STATE PASS: no control output unknown in 400 cycles after reset``.
- ``SCAN SHIFT PASS`` on the final netlist; ``check_scan``: 8 chains of 616
  or 617 registers, every register on a chain, 77 clock gates opened by
  ``scan_enable``.
- ``check_spares: PASS`` 73 complete clusters, farthest core point 185.0 um
  (limit 200); ``check_decap: PASS``; ``check_utilization: PASS`` (51.2% at
  the start, 57.3% final).
- ``check_clock_tree``, extracted: slow ``clk`` 2.669 to 3.228 ns, skew
  0.559 ns; fast 1.123 to 1.415 ns, skew 0.293 ns (limit 0.6, insertion limit
  3.5); memory clock offset 0.107 to 0.364 ns slow, 0.070 to 0.165 ns fast; no
  clock gate between a memory clock pin and the root: PASS at both corners.
  The earliest slow sink is ``u_output_formatter.fifo_sample[46]``, the latest
  ``u_aperture_memory.write_a_address[3]``.
- ``check_delay_cells: FAIL 1422 delay cells at the bank and table inputs
  (limit 900), 2074 in all (bank 1132 table 290 scan 321 formatter 53 reset 2
  other 276)``.
- ``make check-reset-slew`` on the final database with the slow SPEF of the
  views, run by hand after it: 4,931 reset pins on 7 nets, worst 0.302 ns at a
  reset pin, 0.353 ns over every load, PASS.

The tree's skew grew from 0.460 ns at the tree stage to 0.559 ns extracted;
its latest sink came 0.097 ns earlier (3.228 ns), and the earliest 0.195 ns
earlier (2.669 ns, a gated group of the output formatter).

Runs
====

Every run that decided something, newest last. Setup and hold are at the slow
and fast corners with one corner loaded per session, as sign-off times them.
Area is standard cells without fill, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``dev``, ``TAPS`` 4
     - 52ea694
     - detailed placement
     - -1.34, ideal clocks, ``out_*`` only
     - -11.88
     - -0.70 before the tree
     - 0 (check route)
     - not run
     - 606,000
     - first_placement
   * - ``base``, ``TAPS`` 2
     - 332c3e8
     - detailed placement
     - -0.898, ideal clocks, ``out_*`` only
     - -9.18
     - -0.707 before the tree
     - not run
     - not run
     - 588,281
     - first_placement
   * - CI from a clean clone
     - 332c3e8
     - detailed placement and checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``7 passed, 0 failed`` in 20.5 minutes
   * - ``base`` clock tree
     - 4ac1a88
     - clock tree
     - +0.523 func and mbist, +0.414 shift and capture
     - 0
     - +0.068 fast, -0.386 slow in shift and capture
     - 
     - 
     - 
     - clock_tree
   * - mutants
     - 252bef3, 8955eda
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants
   * - sign-off before routing
     - b77ffe4
     - synthesized netlist
     - 
     - 
     - 
     - 
     - not run
     - 
     - signoff_before_routing
   * - ``base`` route
     - 4ac1a88 placement, earlier back end
     - detailed route, 0 violations, failed in antenna repair
     - 
     - 
     - 
     - 0
     - 0 router markers before the failed repair
     - 
     - first_route
   * - ``be``: ``base`` placement, back end of 4ba5fd0
     - 4ac1a88 placement, 4ba5fd0 back end
     - sealed and filled GDS, views, sign-off
     - -2.339 func and mbist, slow, extracted
     - -27.54
     - -0.144 func, fast; -1.271 shift, slow (scan inputs)
     - 0
     - density only: Metal2 to Metal5 below 25% in 14 windows
     - 674,770
     - first_signoff
   * - ``base``, fitted wire parasitics
     - 848a2c9
     - sealed and filled GDS, views, sign-off checks but drc, routing, rtl
     - -3.630 setup and -6.281 recovery, func and mbist, all behind ``rst_n``; every register path passes
     - 
     - -0.243 func, typical; -0.351 shift, slow (scan chain heads)
     - 0
     - LVS passes, DRC not run; antenna check: 2 nets
     - 685,337
     - base_signoff
   * - ``eco_dev``: ECO on a copy of ``be``
     - earlier form of ``flow/eco.tcl``
     - ECO routed, final report and GDS
     - -0.195 func, slow
     - 
     - -0.280 shift, slow; +0.017 fast
     - 
     - not run; router 0 markers, antennas 0
     - 
     - eco_first
   * - ``base``, whole ``make signoff``
     - 2420853 (database of 848a2c9)
     - every sign-off check and the project's checks
     - -6.281 recovery, func and mbist
     - 
     - -0.351 shift, slow
     - 0
     - DRC passes, LVS passes; antenna check: 2 nets
     - 685,337
     - signoff_whole_base
   * - ``base_eco``: ECO by edit list on ``base``
     - 52df504
     - ECO routed, final report, sealed and filled GDS, views
     - +0.193, every mode; recovery and removal met
     - 0
     - -0.025 fast (bank 2 inputs); -0.077 shift, slow (one scan head)
     - 
     - antenna check: 2 nets
     - 
     - eco_base
   * - CI from a clean clone
     - 321ae29
     - detailed placement and checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``7 passed, 0 failed`` in 26 minutes, empty ``HOME``
   * - ``base_eco``, whole ``make signoff``
     - d0d8d13
     - every sign-off check and the project's checks
     - +0.193, every mode
     - 0
     - -0.077 shift, slow; -0.025 fast
     - 
     - DRC passes, LVS passes; antenna check: 2 nets
     - 685,958
     - eco_base
   * - ``base_eco_eco``: second ECO round on ``base_eco``
     - 7ebe24a, 5108150
     - ECO routed and final report; sign-off slack, clocks, antenna, electrical
     - +0.183
     - 0
     - +0.006
     - 
     - not run; antenna check: none
     - 
     - eco_base
   * - CI from a clean clone
     - 21db36c
     - detailed placement and checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``7 passed, 0 failed`` in 27 minutes, empty ``HOME``
   * - ``h3src_eco1``: ECO by query on a copy of ``base_eco``
     - working tree of 2946592
     - ECO routed and final report; sign-off slack, clocks, antenna, electrical
     - +0.191
     - 0
     - -0.099 shift and capture, slow (``b_q[7]``)
     - 
     - not run; antenna check: none
     - 
     - eco_query
   * - ``chip``: 52% outline
     - e6f6f33
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 
     - outline
   * - ``chip2``: planned tree, hold by corner
     - 2946592
     - global route; detailed route and one antenna round, taken up again beside the whole run
     - +0.26 slow (flow estimate, one corner)
     - 0
     - -0.86 slow, +0.10 fast (flow estimate, one corner)
     - 0
     - 1 routing violation after the first route; antennas 52, then 9 nets
     - 
     - tree_and_hold, antennas
   * - CI from a clean clone
     - 2946592
     - detailed placement and checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``7 passed, 0 failed`` in 30 minutes, empty ``HOME``
   * - ``chip``, whole ``make signoff`` from an empty build folder
     - 3045394
     - ECO round 1 (``chip_eco1``), stopped there: the scan heads' hold
     - +0.090 slow (ECO query, before the ECO)
     - 0
     - -0.534 shift and capture, slow (scan heads)
     - 0
     - no routing violation after each route; antennas 52, 5, 3, 2, then 0 after the ECO
     - 667,015
     - whole_chip
   * - ``chip_eco1`` pilot sign-off
     - 3045394
     - GDS and a whole sign-off run
     - +0.108
     - 0
     - -0.181 shift and capture, slow (6 scan heads)
     - 0
     - DRC pass; LVS pass; antennas pass; spare cells 269.5 um (fail)
     - 667,015
     - whole_chip
   * - CI from a clean clone
     - 3d8dbde
     - detailed placement and checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``7 passed, 0 failed`` in 24 minutes, empty ``HOME``
   * - ``chip``, whole ``make signoff`` from an empty build folder
     - 1ff3277
     - whole sign-off of ``chip_eco``: 28 checks pass, ``crossings`` fails; ``clk`` skew 0.605 ns (fail)
     - +0.153
     - 0
     - +0.042 fast, every mode
     - 0
     - DRC pass; LVS pass; antennas pass; spare cells 186.3 um
     - 674,588
     - whole_1ff3277
   * - ``chip_eco2``, nine resizes routed on ``chip_eco1`` of 3045394
     - d6b8571
     - ECO round and ``--only slack,routing``
     - +0.528 func (0.108 before)
     - 0
     - -0.181 shift and capture, slow (unchanged)
     - 0
     - one Metal5 short after the second antenna round
     - 
     - eco_setup
   * - strip branch of the clock tree, trial on the placement of 985419a
     - 6a16316
     - tree and global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - whole_1ff3277 (``clk`` skew 0.213 ns on global routing's parasitics, 0.574 before)
   * - CI from a clean clone
     - 6a16316
     - detailed placement and checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``9 passed, 0 failed`` in 24 minutes, empty ``HOME``; crossings on the placed database pass
   * - ``chip``, whole ``make signoff`` from an empty build folder
     - 89204a7
     - whole sign-off of ``chip_eco``: ``SIGNOFF PASS``, 29 checks; ``clk`` skew 0.263 ns routed; its csv and report lost with the machine
     - +0.136 (ECO query)
     - 
     - +0.044 fast (ECO query)
     - 0
     - DRC pass; LVS pass; antennas pass
     - 
     - whole_89204a7
   * - CI from a clean clone
     - ae082bb
     - detailed placement and checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``9 passed, 0 failed`` in 10 minutes on 4 threads, empty ``HOME``
   * - ``chip``, whole ``make signoff`` from an empty build folder
     - ae082bb
     - whole sign-off of ``chip_eco``: ``SIGNOFF PASS``, 29 checks, and every project step; ``clk`` skew 0.263 ns, insertion 3.164 ns at most
     - +0.136
     - 0
     - +0.044 fast, shift and capture
     - 0
     - DRC pass; LVS pass; antennas pass; spare cells 186.3 um
     - 673,830
     - whole_ae082bb
   * - ``--release`` on the database of the whole run of ae082bb
     - ae082bb
     - ``SIGNOFF PASS``, 30 checks, ``record`` compared and passed
     - +0.136
     - 0
     - +0.044
     - 0
     - DRC pass; LVS pass
     - 673,830
     - whole_ae082bb
   * - ``chip``, clean-clone confirmation of release 1.0
     - ae082bb
     - ``SIGNOFF PASS``, 29 checks, every project step; ``runs/signoff.csv`` equal to the committed one
     - +0.136
     - 0
     - +0.044
     - 0
     - DRC pass; LVS pass
     - 673,830
     - whole_ae082bb
   * - ``chip``, route stage taken up from the saved first route of the whole run of 2c62ea6 (``make route-resume``)
     - 2c62ea6
     - route stage: antenna rounds 30, 1, 1 nets, none left (30, 3, 4 and 1 left in one session)
     - not timed
     - not timed
     - not timed
     - 0
     - route stage: no marker; sign-off not run
     - not read
     - antenna_rounds
   * - ``chip``, whole ``make signoff`` from an empty build folder on the replaced machine
     - 2c62ea6
     - whole sign-off of ``chip_eco``: ``SIGNOFF PASS``, 29 checks, every project step; ``runs/signoff.csv`` equal to the committed one
     - +0.136
     - 0
     - +0.044
     - 0
     - DRC pass; LVS pass; antennas pass; spare cells 186.3 um
     - 673,830
     - whole_ae082bb
   * - ``chip_1_1``, release 1.1: metal-only ECO on ``chip_eco`` of the run above (``make release-eco``)
     - eef31fb
     - release 1.1 sign-off: ``SIGNOFF PASS pteropod_fes_1_1: 31 passed; not applicable: rebuilt, levels, record``
     - +0.135
     - 0
     - +0.044
     - not run (5 nets routed in a scratch session, 0 violations)
     - DRC pass; LVS pass (25 of 25); antennas pass
     - 673,830
     - release_1_1
   * - whole ``make signoff`` of f113eb7 from an empty build folder (release 1.0 rebuilt, then release 1.1)
     - f113eb7
     - ``SIGNOFF PASS pteropod_fes`` (29) and ``SIGNOFF PASS pteropod_fes_1_1`` (30; lock not applicable in the clone)
     - +0.135
     - 0
     - +0.044
     - as the rows above (runs/signoff.csv byte for byte)
     - DRC pass; LVS pass; antennas pass; spares 186.3 and 195.0 um
     - 673,830
     - release_1_1
   * - ``chip``, release 1.2 RTL of 3d08cbf, reset trees after global placement
     - 923a793
     - detailed placement (``make cts`` stops in the memory clock step on the clock gates)
     - -1.343, ideal clocks
     - -11.73
     - -0.699 before the clock tree
     - not run
     - not run
     - 598,609 (590,516 without the trees)
     - reset_tree
   * - release 1.2 clock schedule, gated SRAM wrappers, through the tree stage
     - f4aca79
     - tree and hold (``make cts``)
     - +0.23 slow, estimate
     - 0
     - -0.568 slow (6 endpoints), +0.05 fast, estimates
     - not run
     - not run
     - not measured
     - clock_schedule
   * - release 1.2, all 62 gates, reset trees and clock schedule, through the tree stage
     - 98f3784
     - tree and hold (``make cts``)
     - +0.24 slow after the setup repair, estimate
     - 0
     - -0.27 slow (8 endpoints), +0.05 fast, estimates
     - not run
     - not run
     - 582,555 placed; 646,901 after the tree
     - clock_schedule
   * - release 1.2 RTL: bench, coverage, mutants, formal proofs, four-state and scan shift with the gates
     - 2ad5ee6
     - RTL, placed netlist
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - clock_gates
   * - release 1.2, full gated RTL, tree through the gates
     - f2fd03e
     - tree and hold (``make cts``); clk 2.769 to 3.301 ns, skew 0.533 ns slow
     - +0.847 slow, estimate
     - 0
     - -0.505 slow in the flow (7 endpoints, scan input), +0.119 slow and +0.045 fast in func, estimates
     - not run
     - not run
     - not measured
     - clock_schedule
   * - release 1.2, 77 gates placed at their registers, balanced tree, through the tree stage
     - 6184ad1
     - tree and hold (``make cts``)
     - estimate
     - not read
     - -0.158 slow (15 endpoints under 0.1), +0.050 fast
     - not run
     - not run
     - 565,821 placed; 632,063 after the tree
     - clock_schedule
   * - release 1.2, tap chains on legal positions and trimmed
     - 2770364
     - tree and hold; clk 2.764 to 3.227 ns, skew 0.462 ns slow; global route with the fixes of 8d1f72c
     - +0.18 slow, estimate
     - not read
     - -0.06 slow (12 endpoints under 0.1), +0.050 fast
     - 0 after the full route of the hold step
     - not run
     - 565,821 placed; 665,881 after the tree
     - clock_schedule
   * - release 1.2, gated trees resized
     - 8d1f72c
     - tree and hold; clk 2.763 to 3.231 ns, skew 0.468 ns slow
     - +0.18 slow, estimate
     - not read
     - -0.06 slow, +0.050 fast
     - global route stopped (ODB-0373)
     - not run
     - 636,836 after the tree
     - clock_schedule
   * - release 1.2, clock fanout split, chain buffers sized
     - 864159f
     - tree and hold; clk 2.864 to 3.325 ns, skew 0.460 ns slow
     - +0.18 slow, estimate
     - not read
     - -0.06 slow, +0.050 fast
     - see the whole run
     - not run
     - 641,574 after the tree
     - clock_schedule
   * - release 1.2 candidate, whole ``make signoff`` (taken up again at 4fbd47f after the first ECO round's query stopped)
     - 864159f
     - sign-off of ``chip_eco``: 26 passed; failed parasitics, clocks, electrical
     - +0.214 slow (shift, capture), +0.259 (func, mbist)
     - 0
     - +0.040
     - 0
     - pass
     - 653,090
     - whole_864159f
   * - ECO test round ``chip_eco_eco1`` on the final database of 864159f: buffer at a macro pin over its capacitance limit, three clock leaves up one size, the split tie net rejoined
     - 30e1049
     - one ECO round; ``signoff --only parasitics,clocks,electrical``: 3 passed
     - forecast unchanged, +0.2136 slow
     - 
     - forecast unchanged, +0.040
     - 
     - no route marker
     - 
     - eco_query
   * - release 1.2 candidate, whole ``make signoff`` from an empty folder
     - 30e1049
     - route stage stopped: two Metal5 shorts with the supply at the accumulator macro's east edge after three antenna rounds
     - not read
     - 
     - not read
     - 0 at global route
     - 2 markers
     - 
     - whole_30e1049
   * - release 1.2 candidate with the firing and table-reset mends, ``make signoff`` in the main build folder
     - 1dd015b, ECO a968824
     - sign-off of ECO round 2: 29 passed; goals failed (cell area 669,808 um2, setup slack +0.101 ns)
     - not read
     - 
     - not read
     - 0 at global route
     - 0 markers
     - 
     - layout_mends
   * - release 1.2, the same build folder, both ECO rounds again with tie cells joined and a setup margin of 0.17 ns
     - 1dd015b, ECO fdad5f8
     - ``SIGNOFF PASS pteropod_fes: 30 passed``; every project step after it passed; ``make check-reset-slew`` by hand FAIL (1.574 ns at one reset tree buffer)
     - +0.187
     - 0
     - +0.040
     - 0 at global route
     - 0 markers
     - 658,825
     - layout_mends
   * - release 1.2, the same build folder, both ECO rounds again with the reset tree slew buffers
     - 1dd015b, ECO 9602bed
     - ``SIGNOFF PASS pteropod_fes: 30 passed``; every project step after it passed; ``make check-reset-slew`` by hand PASS (0.469 ns)
     - +0.220
     - 0
     - +0.040
     - 0 at global route
     - 0 markers
     - 658,874
     - layout_mends
   * - first whole run with the core ring 5 um apart, clean clone
     - 9473a5a
     - stopped in the first global route, overflow 3 (one Metal5 track)
     - not reached
     - not reached
     - not reached
     - 3
     - not run
     - not reached
     - kit_rules
   * - whole run, 60 rip-up iterations in global route, clean clone
     - 8487d8d
     - ``SIGNOFF FAIL pteropod_fes (not signed off): 28 passed; failed: electrical``; ``make check-kit-rules`` PASS
     - +0.366
     - 0
     - +0.038
     - 0 at global route
     - 0 markers
     - 658,927
     - kit_rules
   * - slew of signal nets read by the ECO query, one ECO round on the final database of 8487d8d
     - eab7bbf (ECO scripts)
     - ``signoff run --only electrical,slack``: ``electrical`` 37 of 37, ``slack`` 84 of 84
     - +0.437
     - 0
     - +0.036
     - not run
     - no marker in the ECO route
     - not read
     - signal_slew
   * - whole run with the ECO's slew repair, clean clone
     - eab7bbf
     - ``SIGNOFF PASS pteropod_fes: 29 passed``; every project step after it passed but ``make check-delay-cells`` (OPEN, 1,403, the listed miss); ``make check-kit-rules`` PASS
     - +0.438
     - 0
     - +0.038
     - 0 at global route
     - 0 markers
     - 659,168
     - signal_slew

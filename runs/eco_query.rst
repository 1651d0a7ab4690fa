ECO by query
============

The edit lists of the first ECO rounds (``eco/base.tcl``, ``eco/base_eco.tcl``)
named the instances of one build and do not survive a rebuild. A round now
finds its edits from the database it starts from (``flow/eco_find.sh``):

- the database is extracted once a corner with the flow's extraction rules,
  capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
  which brings a scan head's hold path and its clock tree on ``base_eco`` to
  7 ps of sign-off's;
- every mode is timed at the slow and the fast corner, one session each
  (``flow/eco_find.tcl``), for hold and removal endpoints under the round's
  margin (0.04 ns), the slow-corner setup slack of every register and macro
  input in every mode, and the antenna check with the nearest free site
  beside each gate;
- ``flow/eco_list.tcl`` picks for each pin the shortest delay cell or chain
  of two that covers its need at every corner while setup keeps 0.1 ns at the
  slow corner in every mode, times the list again and adds what it leaves,
  and writes the forecast into the list. A net without a diode gets one at
  the free site; a net that has one gets ``sg13g2_buf_16`` before the gate.

``make signoff`` chains two rounds (``chip_eco1``, then ``chip_eco``), and a
round that finds nothing takes its source's final files as they are. Each
round has a content stamp of its source database, scripts and settings, so
no other target cleans it and no file date decides a rebuild.

Test on a copy of ``base_eco``
------------------------------

The query on ``h3src``, a copy of ``base_eco``, took 5 minutes and wrote 29
edits. It found every miss of the whole sign-off of ``base_eco``: the
``g_bank[4].read_data[0]`` scan head at -0.0767 ns (slow, shift and capture),
bank 2 ``A_DIN[36..43]`` at -0.0249 ns (fast, every mode) and the two antenna
nets, both fixed by ``sg13g2_buf_16`` since both carry diodes. Every edit of
the hand-made ``eco/base_eco.tcl`` is in the list; the other 16 are at pins
between 0 and 0.04 ns. On a routed database the query's slack equals
sign-off's to 0.1 ps: all 122 hold endpoints under 0.05 ns on ``base_eco``
match one for one, and so do 16,363 setup endpoints of func and shift at the
slow corner.

.. code-block:: text

   eco: cells 29 added, 0 resized, 0 moved, 0 removed; 651 nets to reroute
   eco: 1 antenna rounds, 0 nets left over the antenna ratio

``signoff run signoff/pteropod_fes.toml --only
slack,clocks,antenna,electrical`` on the round (``h3src_eco1``):

.. code-block:: text

   PASS electrical 37 of 37 items passed
   PASS clocks 38 of 38 items passed
   OPEN slack 82 of 84 items passed
   figures: setup_slack_ns=0.19142 hold_slack_ns=-0.099435

No antenna net is left. Hold misses by -0.099 ns at the slow corner in shift
and capture at ``adc_data_b[7]`` to ``u_adc_capture.b_q[7]``, a pin that the
round itself delayed.

Forecast error
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Forecast
     - Sign-off
   * - hold, fast corner
     - within 1 ps
     - 
   * - setup, slow corner
     - within 1 to 7 ps
     - 
   * - hold at ``b_q[7]``, slow, shift and capture
     - +0.062 ns
     - -0.099 ns

The delay cell went beside the register at the end of a long pad net. The
routed slew into it was 0.42 ns against 0.54 ns estimated, so it gave 0.30 ns
of the 0.45 ns forecast, and its sharp output slew raised the register's hold
time. The hand-made round missed in the same way at ``read_data[0]``. A delay
cell now counts with two thirds of its measured delay when the list is made.
The second round found ``b_q[7]`` and chose its edit, but was stopped before
routing for lack of time, so the round with that credit has not run.

Not run or not checked: the diode path of the list (no net without a diode
broke the rule), the copy path of a round that finds nothing, and the whole
chain inside ``make signoff``. Setup misses are listed as comments and not
repaired. The round with edits took 1 h 27 min on 4 threads.

Capacitance, clock slew and wires in pieces (release 1.2)
---------------------------------------------------------

The whole run of commit 864159f failed three sign-off checks, each on one pin,
leaf or net (runs/whole_864159f.rst). The query now finds all three kinds from
the database it starts from, in the slow-corner ``func`` session:

- output pins whose extracted load exceeds 90% of their Liberty
  ``max_capacitance``, read from the Liberty text. The macros' Liberty gives
  ``A_DOUT``'s limit as the string ``"6.4e-14"``, in farads under a unit of pF,
  which the timer takes as 6.4e-14 pF; a value under 1e-6 is read as farads.
  The edit is ``eco::buffer_driver``: a ``sg13g2_buf_4`` at the pin takes over
  every load, so that the pin drives the buffer's input alone;
- clock buffers whose register, clock gate or macro clock pins see more than
  0.18 ns of slew at the slow corner, which take the next larger master of
  their footprint. Sign-off limits clock-pin slew to 0.15 ns at the typical
  corner; on that run the slow corner read 1.27 to 1.64 times the typical slew
  at the 1,031 leaves (a session of its own on sign-off's parasitics), and the
  one leaf over the limit read 0.165 ns typical and 0.218 ns slow;
- nets whose SPEF entry does not join every pin through its resistors.

The net in pieces, ``spare_56_low_1``, was routed again by a first form of the
edit and came back with the same wires and the same pieces. Its wire has one
point where four path ends meet on Metal2, and the extraction, which orders a
wire from its pins before reading it, left the branch to the mux select pin out
there. Of the 36,117 routed nets of that database it is the only one with four
path ends and a via at one point. ``eco::rejoin`` writes two of the four ends
that run on in one line as one path through the point, with every shape
unchanged (the net's DEF differs only in that path), and the flow's extraction
then joins all eight pins. ``eco::rejoin_all`` does the same for every net
after each ECO route; on the test round's database it found ``spare_56_low_1``
and one other net, ``_02781_``, which extraction had joined.

Test round ``chip_eco_eco1`` on the final database of 864159f
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The query (commit cc4887c) found ``u_calibration.u_accumulator.u_macro/A_DOUT[6]``
at 111.9 fF against 64.0 fF, the three calibration leaves at 0.180 to 0.218 ns
(``clkbuf_4_13__f_clk_gated_28`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, two
others from ``sg13g2_buf_4`` to ``sg13g2_buf_8``) and ``spare_56_low_1``, and
forecast no change to the worst hold and setup slack of any mode and corner.
The first form of the buffer edit stopped in the query's second pass: with one
load the resizer ignores ``-net`` (RSZ-0069) and names the buffer itself, and
the edit now checks the netlist that it leaves instead of the name. The round
took 17 minutes on 6 threads and ended with no route marker and no antenna
violation. ``signoff run --only parasitics,clocks,electrical`` on it:

.. list-table::
   :header-rows: 1

   * - Check
     - 864159f as routed
     - Test round, split net routed again (cc4887c)
     - Test round, split net rejoined (30e1049)
   * - ``electrical``
     - fail: ``A_DOUT[6]`` 111.9 fF (at most 64)
     - pass, 37 of 37
     - pass
   * - ``clocks``
     - fail: 165.35 ps typical (at most 150), 4 of 4,931 pins
     - pass, 38 of 38
     - pass, 38 of 38
   * - ``parasitics``
     - fail: ``spare_56_low_1`` in pieces
     - fail: the same net, the same pieces
     - pass

The round at 30e1049 rejoined ``spare_56_low_1`` in its edits and
``_02781_`` after its route, rerouted 602 nets and took about 17 minutes on 6
threads. Only these three checks were run on the test rounds; DRC, LVS and
timing were left to the whole run.

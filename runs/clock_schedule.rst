Bank clock schedule through the tree stage
==========================================

Release 1.2 gates the SRAM wrappers' address, write-data and read-data
registers (``sg13g2_slgcp_1``). The tree stage of release 1.0 hung each memory
clock pin one level above the leaf buffer of the ``A_DOUT`` capture registers,
which is now a gate output. ``flow/cts.tcl`` now takes each memory's
``A_CLK`` and ``A_BIST_CLK`` from the ungated tree above the control registers
at its ``A_MEN``, ``A_WEN`` and ``A_REN`` pins, by timing query, and the gated
nets get trees of their own. Runs below are ``make place`` and ``make cts`` with
four threads, on placement estimates. Nothing after the tree stage was run.

Offset
------

The offset is the planned 0.30 ns at the slow corner, cut where the skew limit
needs it: a memory pin may come no earlier than 0.55 ns before the latest
register, which leaves 0.05 ns of the 0.6 ns limit for legalization and
routing. With one ``sg13g2_dlygate4sd3_1`` an ``A_DIN`` pin then keeps about
+0.05 ns of hold at both corners. The tap and up to a few ``sg13g2_buf_1``
ahead of the memory's buffer are chosen in up to six timing rounds, and each
buffer stands at its tap, so that the upper tree net keeps a short stub.

``make check-clock-tree-cts`` on the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clk insertion, all sinks and memory pins
     - 2.637 to 3.272 ns
     - 1.168 to 1.455 ns
   * - clk skew (limit 0.6)
     - 0.634 ns, FAIL
     - 0.286 ns
   * - memory clock offset, banks
     - 0.229 to 0.335 ns
     - 0.095 to 0.136 ns
   * - memory clock offset, tables
     - 0.126 to 0.313 ns
     - 0.053 to 0.135 ns
   * - clock gate above a memory clock pin
     - none
     - none

The earliest sink is bank 6's ``A_CLK``, the latest the ``out_clock``
register behind the clock inverter, which the tree script's latest-register
query does not reach. The first version of the taps hung the stubs on upper
tree nets directly, and the slow skew was 1.145 ns.

The gate check was seen to fail on a copy of the first tree database in which
an ``sg13g2_slgcp_1`` was put by odb between bank 3's ``A_CLK`` and its net:
``FAIL u_aperture_memory.g_bank[3].u_bank.u_macro/A_CLK has demo_gate between
it and the clock root``.

Hold margin at the memory inputs
--------------------------------

``scripts/estimate_error.py --pins`` on release 1.1's final database against
its sign-off, functional memory inputs (``A_DIN``, ``A_ADDR``, ``A_MEN``,
``A_WEN``, ``A_REN``):

.. list-table::
   :header-rows: 1

   * - Corner, estimate under
     - Endpoints
     - Median
     - 1st percentile
     - Worst
   * - fast, 0.3 ns
     - 769
     - -0.016
     - -0.046
     - -0.055
   * - fast, 0.5 ns
     - 824
     - -0.016
     - -0.065
     - -0.089
   * - slow, 0.3 ns
     - 15
     - +0.011
     - -0.010
     - -0.010

``MEMORY_HOLD_SLACK_MARGIN`` is therefore 0.05 ns. ``flow/hold.tcl`` holds those
pins out of the first repair (``set_false_path -hold``), removes the exception
(``unset_path_exceptions -hold``) and repairs to their margin. The sessions
report it: at the end of the last fast session 299 memory inputs stand under
0.1 ns (worst +0.050) and no other endpoint does.

Delay cells
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Banks
     - Tables
     - Elsewhere
     - All
   * - release 1.0
     - 1,584 (banks and tables)
     -
     - 361
     - 1,945
   * - this tree, 0.1 ns everywhere
     - 1,142
     - 409
     - 546
     - 2,097
   * - this tree, 0.05 ns at the memory inputs
     - 906
     - 362
     - 542
     - 1,810

The target of 900 at the bank and table inputs is missed by 368. The tables'
offset is smaller (0.05 ns at the fast corner), and the scan heads took 258
cells against 91 in release 1.0.

Full gated RTL
--------------

The same tree stage on the whole release 1.2 RTL (62 gates, 2,541 registers
behind them; commit 98f3784 with the reset trees, four threads, placement
estimates) fails where the wrappers' 22 gates alone nearly passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clk insertion, all sinks and memory pins
     - 2.620 to 3.581 ns (limit 3.5)
     - 1.152 to 1.591 ns
   * - clk skew (limit 0.6)
     - 0.960 ns, FAIL
     - 0.439 ns
   * - memory clock offset
     - 0.055 to 0.353 ns (banks 0 to 3 and 7 about 0.11)
     - about half
   * - delay cells after the last hold session
     - bank 1,190, table 429, scan 410, formatter 44, reset 2, other 418 (2,493)
     -

``ARRIVALS=file make check-clock-tree-cts`` lists every sink. The slow
arrivals form a bulk from 2.60 to 3.25 ns and a second group of 1,806
ungated registers at 3.50 to 3.56 ns (``u_output_formatter.hold_data``,
``u_lane_b.history``, ``u_calibration.correction_a`` and others), with
``out_clock`` at 3.581 ns. The branch windows at the end of branch balancing
were 2.60 to 3.28 ns, so the late group arose after it; the balancing itself
ratcheted, each of its eight rounds delaying one branch and raising the
target (12 buffers).

With the 15 further gates of commit e9efb2f (77 gates, 3,314 registers) the
same stage gave a slow skew of 1.143 ns (2.485 to 3.628 ns), fast 0.477 ns,
offsets 0.110 to 0.356 ns slow and 0.044 to 0.150 ns fast, 2,685 delay cells
(bank 1,175, table 418, scan 498, formatter 76, reset 2, other 516) and
632,026 um2 of standard cells after the tree, before hold repair (commit
4f2e351). On that database the timer infers the gates' clock-gating checks
from Liberty. The worst gate enable path in ``func`` at the slow corner
(placement estimates, propagated clocks, 0.25 ns uncertainty) has +1.710 ns,
from ``u_spi_regs.command_hold[15]`` through nine cells, three of them
``sg13g2_buf_1`` from placement repair, to ``u_spi_regs.u_read_data_gate``,
whose clock pin sits at 1.606 ns against the launching register's 3.194 ns:
the gates moved up the tree are 1.6 ns early, not the 0.35 to 0.45 ns of the
plan. The worst setup slack of that session is +0.60 ns. The cause of the late group was not yet traced. Standard
cells stood at 582,555 um2 after placement (release 1.0: 588,141) and
646,901 um2 after the tree, before hold repair (release 1.0: 631,172).

Balanced tree on 77 gates, gates at their registers
----------------------------------------------------

Commit 4b8b581's tree on the 77 gates of e9efb2f, then with
``flow/gate_place.tcl``, which moves each gate to the centre of its registers
after global placement (eight threads, placement estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - 4b8b581
     - with the gates placed
   * - gate to register centre, mean and worst (``make gate-distance``)
     - 159.4 and 489.0 um (on 62 gates)
     - 14.9 and 50.3 um
   * - standard cells after placement
     - 582,555 um2
     - 565,821 um2
   * - end of the tree script, ungated sinks and memory pins
     - 2.691 to 3.208 ns, skew 0.517 ns
     - 2.766 to 3.202 ns, skew 0.436 ns
   * - slow clk after the stage, all sinks (limit 0.6)
     - 2.494 to 3.390 ns, skew 0.896 ns, FAIL
     - 2.438 to 3.382 ns, skew 0.944 ns, FAIL
   * - fast clk skew
     - 0.373 ns
     - 0.401 ns
   * - memory clock offset, slow and fast
     - 0.211 to 0.356, 0.088 to 0.150 ns
     - 0.230 to 0.324, 0.096 to 0.152 ns
   * - delay cells: bank, table, scan, formatter, reset, other
     - 1,064, 267, 307, 59, 2, 211 (1,910)
     - 1,097, 234, 242, 61, 2, 239 (1,875)
   * - standard cells after the tree, before hold repair
     - 632,026 um2
     - 632,063 um2

The tree script's closing figure covers only the sinks below the branch roots,
so it passes while the stage does not. Two causes were read. One gate
(``u_calibration.g_window[0]``) was left at 2.425 ns against a 3.001 ns target,
its tap chain taking no delay buffer; its 41 registers are the earliest sinks.
And between the end of the tree script and the check, after the setup repair,
legalization and the hold sessions, gated groups move by up to 0.4 ns (the
lane's taps from 2.995 to 3.382 ns); the tap buffers stand on their tap net's
driver and are moved by legalization, which is the likely cause and was not
confirmed. The slow hold session leaves 15 endpoints under 0.1 ns, worst
-0.158 ns.

Tap chains on legal positions, gated trees, fanout and slew
----------------------------------------------------------

Runs of ``make cts`` with eight threads on one placement (``make place`` with
eight threads; the placement inputs are the same at every commit below), then
``make check-clock-tree-cts`` and, where named, the global-route stage. Figures
are placement estimates.

The drift after the tree script was read first. With the chain cells legalized
before each round of timing (an uncommitted trial of ``flow/cts.tcl``), slow
skew after the stage fell from 0.944 to 0.567 ns (2.659 to 3.226 ns), and the
arrivals of all 4,533 sinks were the same on the databases after the tree
script, after each hold session and at the stage's end: the hold sessions move
no clock sink, and the 0.4 ns of drift was legalization. The earliest sinks
were then the output formatter's entry gates, 0.35 ns early: the rounds keep
each chain's best choice, and a choice restored on a full tap net moves to an
earlier one. Commit 2770364 adds a last pass that keeps every chain on its tap
and steps its delay buffers alone, and leaves a chain within half a delay
buffer of its target.

That tree (2770364) then failed three checks that the stage had not measured:
the global route stage stopped (GRT-0116: the first hold round, 106 delay
cells, left one global cell over capacity by 1 in channel S, which 30 more
iterations did not clear; and then ODB-0373, an antenna diode asked for on the
reset tree's dont_touch ``rst_n_core``); three clock nets stood above
Liberty's fanout limit of 8, which sign-off's ``electrical`` check applies to
clocks (the trunk's end with 27 loads, on which the tap chains that found no
room lower down had landed, and the root nets of the two largest gated trees,
to which the tree builder hung 32 buffers); and 23 clock pins, all of them
gates', had more than the 0.15 ns of slew at the typical corner that sign-off's
``clocks`` check allows (0.375 ns at most, from a ``sg13g2_buf_4`` at the tap
driving up to 1.3 mm of wire). And its standard cells, 665,881 um2 after the
stage, were above the area goal before routing: the tree builder uses
``sg13g2_buf_16`` alone and put 1,013 of them on the 77 gated trees.

.. list-table::
   :header-rows: 1

   * - Tree
     - slow ``clk`` (ns)
     - fast skew (ns)
     - cells after the stage (um2)
     - delay cells: bank, table, all
     - outcome
   * - 2770364
     - 2.764 to 3.227, skew 0.462
     - 0.251
     - 634,757 before hold, 665,881
     - 1,096, 259, 1,906
     - fanout and clock-pin slew as above
   * - trial: tree builder on ``sg13g2_buf_8`` alone
     - 2.865 to 3.363, 0.498
     - 0.212
     - 635,664
     - 1,121, 302, 1,928
     - insertion too close to the 3.5 ns limit before routing
   * - trial: ``sg13g2_buf_8``, leaves ``sg13g2_buf_4``
     - 2.941 to 3.393, 0.452
     - 0.191
     - 633,316
     - 1,151, 294, 1,918
     - the same
   * - trial: buffer list ``buf_4 buf_8 buf_16``
     - 2.750 to 3.223, 0.472
     - not read
     - no saving (1,254 ``buf_16``)
     - not read
     - dropped
   * - 8d1f72c: gated trees resized after the builder (``buf_4`` leaves, ``buf_8`` above)
     - 2.763 to 3.231, 0.468
     - 0.250
     - 606,333 before hold, 636,836
     - 1,093, 267, 1,868
     - the same fanout; 36 clock pins above 0.15 ns; global route stopped in the flow's own antenna repair (ODB-0373 on a reset tree net)
   * - trial: chain buffers ``buf_16``, a ``buf_8`` beside each gate
     - latest 3.375
     - not read
     - not read
     - not read
     - the 70 larger inputs on the tap nets made the ungated registers up to 0.25 ns later
   * - trial: chain buffers ``buf_4``, a ``buf_8`` beside each gate, fanout split
     - 2.727 to 3.386, 0.659
     - not read
     - not read
     - not read
     - the bank read-data gates, on the trunk's end with no delay buffer left, 0.38 ns late
   * - 864159f: fanout split, chain buffer sized by its wire, leaves over 250 um on ``buf_8``
     - 2.864 to 3.325, 0.460
     - 0.261
     - 608,343 before hold, 641,574
     - 1,124, 301, 2,035
     - no clock net above a fanout of 8; worst clock-pin slew at the typical corner 0.150 ns

Two calls of the tree builder in one session, one for the gated nets on small
buffers and one for the rest, stop in the second call (CTS-0065), which keeps
the first call's buffers. The two trials on ``sg13g2_buf_8`` were dropped for
their insertion delay: release 1.0's tree grew by 0.115 ns of insertion and
0.089 ns of skew from the tree stage to the routed database
(runs/whole_89204a7.rst).

At 864159f the memory clock offsets are 0.171 to 0.343 ns slow and 0.088 to
0.152 ns fast. The worst clock-pin slew, 0.150 ns, is at
``u_output_formatter.out_data[15]`` on the ``clk_div2`` tree, a builder's
``sg13g2_buf_16`` over 819 um. The slow hold session leaves endpoints under
0.1 ns (worst -0.06 ns) to the global-route stage's per-pin step, as in
release 1.0, and its setup slack is +0.18 ns. The global-route stage on the
tree of 2770364 with the fixes of 8d1f72c ended with no overflow, 107 delay
cells from the per-pin step and no antenna violation, the repair having
released 311 dont_touch nets for its diodes.

Open
----

- The hold delay cells at the bank and table inputs, 1,425 at the tree stage of
  864159f, against the target of 900, listed in signoff/pending as
  ``delay-cells`` (``make check-delay-cells`` reports it as OPEN). Three
  attempts were made: the memory clock offset by query from the ungated tree,
  the 0.10 ns launch lead of the gates at the memory inputs, and the memory
  inputs' own repair margin of 0.05 ns. The best was 1,088, on the 62 gates of
  commit 4b8b581. The skew limit caps the offset, and the fast corner gets half
  of it, since it is built from buffers.
- Insertion at the slow corner is 3.325 ns at the tree stage against the limit
  of 3.5 ns; the chain buffers sized for slew load the tree more than the
  ``sg13g2_buf_4`` did (3.231 ns).
- The hold estimate's error at the memory inputs was measured on release
  1.1's tree, not on this one.
- Earlier open items of this record (the skew of the 62-gate tree, the slow
  hold session's -0.568 ns) are superseded by the rows above.

Clock tree through the gates
============================

On the full gated netlist (62 gates, 2,541 of 4,931 registers behind them) the
tree stage failed at the slow corner: ``make check-clock-tree-cts`` gave
``FAIL slow clk: 4533 sinks, insertion 2.620 to 3.581 ns (limit 3.5), skew
0.960 ns (limit 0.6)``. The tree script's own log had put every branch between
2.60 and 3.28 ns. Runs below are ``make cts NUM_CORES=4`` on the same placed
database, then ``make check-clock-tree-cts``. Nothing after the tree stage
was run.

Causes
------

The gap between the log and the check was the clock wire estimate. The tree
stage loads both corners, and ``set_wire_rc -clock -layer Metal5`` without
``-corner`` takes the layer's values from the LEF (0.09 fF/um) rather than the
fitted ones of flow/layer_rc.tcl (0.20 fF/um slow). The check loads one corner,
where the fitted values are the layer's own. The same register read 3.230 ns
in the tree stage and 3.524 ns in the check, and the trunk's nets carried
0.02 pF of wire in place of 0.05 pF. The south tree is ten buffers deep, so it
grew most. The tree stage and the hold sessions now set the clock wires
corner by corner (``set_wire_rc -clock -corner``). With that setting the same
register read 3.523 ns in a session of both corners, against the check's
3.524 ns.

The earliest sinks were gated registers, moved 0.3 to 0.5 ns too early. The
tree builder counts a clock gate among the macros (its clock pin is no
register clock), so each root's gates sit on a shallow tree of their own and
the registers on a second tree behind a ``clkbuf_regs`` buffer. The gate move
then aimed the gated registers at the registers beside the gate's clock pin,
which are other gates (``sg13g2_slgcp_1`` counts as sequential): 2.59 ns
against ungated registers at 2.76 to 3.12 ns.

The branch balancing added a whole buffer (0.14 ns) for any lack over
0.05 ns, so each round overshot and the next round's target rose: 12 buffers,
0.24 ns of insertion. Its windows also held the gated registers before their
moves. The ``out_clock`` register behind the clock inverter was outside the
sinks that the balancing and the offset floor saw.

OpenROAD's own handling was read in its sources (TritonCTS.cpp,
LatencyBalancer.cpp). The latency balancer and ``-balance_levels`` act on
gated trees only when they are children of the tree above them, which the
builder records only when it finds the clock nets itself. With ``-clk_nets``
each gated net is a root of its own, and without the list the planned trunk
is buffered again. Insertion delay handling (on by default) is what puts the
gates on the shallow macro tree; with ``-no_insertion_delay`` they would sit
at the leaves, 0.5 ns later, and need longer moves. The default was kept and
the gates are placed by the tree script.

Fix
---

``flow/cts.tcl`` now:

- balances the branches on the registers that the tree reaches through
  buffers alone, adding a buffer only where a branch lacks 0.6 of one (no
  overshoot, two rounds);
- takes the middle of that window as the target (3.106 ns slow);
- hangs every gate and the clock inverter on a tap chain, a buffer at a tap
  net above and up to a few delay buffers, chosen in timing rounds so that the
  mean of its registers meets the target; a tap must have room within the
  fanout limit;
- aims the gates whose registers drive memory address and data pins 0.10 ns
  later, which widens the offset that those pins see;
- taps each memory with the same chains, 0.30 ns before its control
  registers and no earlier than 0.47 ns before the latest register.

Results
-------

``make check-clock-tree-cts``, placement estimates, and the hold sessions'
count of delay cells by place:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slow clk insertion (limit 3.5)
     - 2.620 to 3.581 ns
     - 2.769 to 3.301 ns
   * - slow clk skew, memory pins included (limit 0.6)
     - 0.960 ns, FAIL
     - 0.533 ns
   * - fast clk insertion and skew
     - 1.152 to 1.591 ns, 0.439 ns
     - 1.232 to 1.495 ns, 0.262 ns
   * - memory clock offset, slow
     - 0.055 to 0.353 ns
     - 0.281 to 0.343 ns
   * - memory clock offset, fast
     - 0.035 to 0.158 ns
     - 0.122 to 0.154 ns
   * - clock gate above a memory clock pin
     - none
     - none
   * - delay cells: bank, table, scan, formatter, reset, other
     - 1,190, 429, 410, 44, 2, 418
     - 853, 235, 140, 43, 2, 190
   * - delay cells in all
     - 2,493
     - 1,463
   * - worst setup, slow, func (tree database)
     - +0.685 ns
     - +0.847 ns
   * - worst clock gate enable (GATE), slow
     - +1.90 ns
     - +2.40 ns (``u_spi_regs.g_counter[3]``)
   * - worst hold, slow and fast, func (tree database)
     - +0.137, not taken
     - +0.119, +0.045 ns
   * - slow hold session, endpoints under 0.1 ns
     - 8, worst -0.269 ns
     - 7, worst -0.505 ns

The setup, gate enable and hold figures of the tree database are from one
session a corner with constraints/func.sdc and the check's wire estimate. The
latest sinks are bank 7's write-data registers (3.301 ns), the earliest bank
7's clock pins (2.769 ns).

The launch lead was tried at three values on the same database:

.. list-table::
   :header-rows: 1

   * - Lead
     - Slow insertion
     - Slow skew
     - Bank and table cells
   * - none
     - 2.766 to 3.269 ns
     - 0.503 ns
     - 1,072 + 265 = 1,337
   * - 0.10 ns (kept)
     - 2.769 to 3.301 ns
     - 0.533 ns
     - 853 + 235 = 1,088
   * - 0.15 ns
     - 2.845 to 3.390 ns
     - 0.545 ns
     - 767 + 203 = 970

A delay cell gives 0.25 ns at the fast corner. Without the lead most
``A_DIN`` pins stood at -0.22 ns before repair and one cell left them 0.02 ns
short of the 0.05 ns margin, so 457 of 512 bank ``A_DIN`` pins took two.
With 0.10 ns, 270 still take two. The lead at 0.15 ns made the write-data
registers the latest sinks and pushed insertion past 3.3 ns, so 0.10 ns was
kept.

Gate placement
--------------

``make gate-distance`` (scripts/gate_distance.tcl) on the placed database: the
gates stand 159.4 um from the centroid of their registers on average and
489.0 um at most (``u_mbist_controller.u_run_gate``; the bank read-data gates
of banks 0 to 3 are 295 to 364 um away). The plan's "beside its registers"
does not hold after placement. The script fails on a gate that it cannot read:
on a copy of the placed database with ``u_spi_regs.u_config_gate``'s output
disconnected it gave ``gate_distance: FAIL u_spi_regs.u_config_gate.u_cell has
no output net`` and exit status 1.

Open
----

- The delay cells at the bank and table inputs are 1,088 against the target
  of 900. The skew limit caps the memory offset, and the lead that would cut
  the rest costs insertion and skew.
- Slow skew 0.533 ns at the tree, above the 0.5 ns that leaves room for
  routing. The tree script measured 0.503 ns at its end; setup repair,
  legalization and the hold sessions added 0.03 ns, and the offset floor is
  set before them, so its lower budget (0.47 ns) did not bind.
- The slow hold session leaves 7 endpoints under 0.1 ns, worst -0.505 ns at
  ``u_lane_b.history[26]`` SCD, a scan input (RSZ-0064); the functional mode
  has +0.119 ns there.
- A few gates end 0.1 ns off the target (``u_spi_regs.u_read_data_gate``
  2.982 ns, ``u_lane_b.u_correction_gate`` 2.991 ns), the steps of a tree level
  or a delay buffer being 0.13 to 0.15 ns.
- The gates' distances to their registers were not reduced, and nothing after
  the tree stage was run (no routing, no sign-off).

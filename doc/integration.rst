Integration notes
=================

pteropod-fes is delivered as a complete chip with its pad ring, seal ring and
fill. It has one level, ``pteropod_fes``, so its flat timing is its sign-off
timing.

Unless a table says otherwise, the figures come from one whole sign-off run
and from the BIST power run of the same ``make signoff``. They are written
from that run's output by ``make integration-figures`` into
``integration_figures.rst``, which this chapter includes, and the sign-off run
of a later routed database replaces them. The table below names the run and
its database.

.. include:: integration_figures.rst
   :start-after: .. section source
   :end-before: .. end source

Pad order
---------

.. include:: pinout.rst

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The core
supply is 1.2 V on ``VDD``/``VSS`` and the pad supply 3.3 V on
``IOVDD``/``IOVSS``. Each side has one pad of each supply, and the four pads
of one supply must all be bonded.

Board timing
------------

Every port is timed from its clock's edge at the clock pad, as the board sees
it, with extracted parasitics and 5% on-chip variation. The budgets are the
specification's. A setup margin is time that the board may add to the late
edge of the budget, and a hold margin is time that it may take from the early
edge. The margins are the worst slack over the ports of each row in the
``func`` mode, at the slow, typical and fast corners, from the per-endpoint
timing of the sign-off run.

.. include:: integration_figures.rst
   :start-after: .. section board-timing
   :end-before: .. end board-timing

The ADC margins are those of the capture registers. ``adc_data_a[7:0]`` also
feed the scan chain heads, which are timed in every mode but take no data in
operation, where their paths are bounded to 8 ns from the ADC clock's edge at
its pad to the heads' own clock. The run lists only the worst path of each endpoint in each path
group. Where that path starts elsewhere, the margin of the port itself is not
known, and a figure marked "at least" is the least slack at the registers that
the port feeds, which is a lower bound. ``spi_cs_n`` feeds no data input, so
its margins are those of the release of the SPI clear. ``out_clk`` leaves
through the same pad type into the same 10 pF as the data. The select lines
change once per firing and the catheter latches them four ``clk`` cycles
later, which is the multicycle path of the constraints and is asserted by the
testbench.

``rst_n`` is asynchronous and may be released at any time. Inside the chip
its paths from the pad to every reset synchronizer and SPI register are
bounded, and the table gives the margin of the longest.
``test_mode`` and ``scan_enable`` must be tied low on a board that does not
test the chip.

Reset and start-up
------------------

``rst_n`` low clears every register of every clock domain at once and drives
``cath_sel``, ``out_clk``, ``out_valid``, ``out_aperture``, ``out_data`` and
``spi_miso`` low. The table contents are kept. The datapath soft reset
(``COMMAND.soft_reset``) holds the ``clk`` datapath, the ``adc_clk`` domain
and the output stage in reset for four ``clk`` cycles and keeps the rest.

.. list-table:: What each reset clears
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` low
     - every register, ``cath_sel`` to 0, ``out_clk`` low
     - sequence, correction and accumulator tables
   * - ``COMMAND.soft_reset``
     - sequence pointer, lanes, aperture state, ADC FIFO, output stage and
       calibration sequencer. An aperture in flight is abandoned and
       ``out_valid`` drops at once.
     - registers (``CTRL`` among them), counters, tables and ``cath_sel``.
       ``out_clk`` keeps running.
   * - ``spi_cs_n`` high
     - SPI shift register and bit counter
     - the last complete command and write data

A soft reset written during memory BIST is ignored. A run that ``CTRL.run``
requested starts again at entry 0 once the datapath is idle after the soft
reset.

Each domain is released by a two-register synchronizer on its own clock, so a
domain whose clock is stopped stays in reset. Counted from the rising edge of
``rst_n`` at its pad, and given that the edge meets the synchronizers'
recovery time (otherwise one edge later):

.. list-table:: Release after ``rst_n`` rises
   :header-rows: 1

   * - Domain
     - Contents
     - Leaves reset after
     - First active edge
   * - ``clk`` (core and datapath)
     - register file, counters, sequencer, lanes, calibration, aperture
       memory, FIFO read side, output formatter up to its output stage, MBIST
       controller, clock divider
     - the 2nd rising ``clk`` edge
     - the 3rd
   * - ``adc_clk``
     - ADC capture registers, frame toggle, FIFO write side
     - the 2nd rising ``adc_clk`` edge
     - the 3rd
   * - ``out_clk``
     - forwarded clock register, on the falling ``clk`` edge
     - with the core
     - ``out_clk`` first rises at the falling ``clk`` edge after the 2nd
       rising edge, then runs at 60 MHz
   * - ``clk_div2``
     - output registers
     - the 5th rising ``clk`` edge (2nd ``clk_div2`` edge)
     - the 7th rising ``clk`` edge
   * - ``spi_sck``
     - SPI shift register, bit counter, holding registers
     - ``rst_n`` rising itself, without a synchronizer
     - the first ``spi_sck`` edge of the first transaction

After a soft reset the datapath leaves reset two ``clk`` edges after the four
reset cycles end, the ``adc_clk`` domain two ``adc_clk`` edges after, and the
output stage two ``clk_div2`` edges after. The soft reset itself starts within
8 ``clk`` cycles of the 88th ``spi_sck`` edge of the ``COMMAND`` write.

.. list-table:: First access allowed
   :header-rows: 1

   * - Access
     - Earliest
   * - SPI transaction
     - 100 ns after ``rst_n`` rises, and at any time after a soft reset. The
       first transaction after either reset behaves as any other.
   * - table load
     - with the first SPI transaction. The tables are undefined after
       power-up, zero after memory BIST and kept through both resets.
   * - ``CTRL.run``
     - once the tables are loaded. The run starts when the datapath is idle
       and drives entry 0's select code within 16 ``clk`` cycles.
   * - first ``adc_frame`` marker
     - 1 us after ``rst_n`` rises with ``adc_clk`` running, and 1 us after
       the run starts
   * - first valid output slot
     - once the first aperture closes, at most 200 ``clk`` cycles after it

The reset tests of the testbench (``reset_rst_n``, ``reset_soft``,
``reset_clocks``) apply each reset in mid-firing and mid-drain and make an
access in the first transaction after each reset ends. The sign-off run gives
their results on the RTL and on the final netlist (``gatesim``):

.. include:: integration_figures.rst
   :start-after: .. section reset-tests
   :end-before: .. end reset-tests

Test
----

In ``test_mode`` every register is clocked by ``clk`` through the clock
muxes, each domain's reset follows ``rst_n`` directly and the SPI clear is
held off. The eight scan chains are stitched by location after global
placement, and the flow writes their order to
``build/flow/reports/ihp-sg13g2/pteropod_fes/VARIANT/scan_chains.txt``. An ECO
variant keeps the chains of the database that it starts from.

.. list-table:: Scan protocol
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_enable``
     - ``rst_n``
     - ``clk``
   * - shift
     - 1
     - 1
     - high
     - 25 MHz (40 ns)
   * - capture
     - 1
     - 0
     - high
     - one or more 40 ns pulses

Scan inputs may change from 1.0 ns to 10 ns after the rising ``clk`` edge at
the pad, and the scan outputs are valid from 10 ns before the next rising
edge until 1.0 ns after it, as the ``shift`` and ``capture`` constraints time
them. ``rst_n`` must stay high through shift and capture. Held low, it clears
every register of every chain and forces every output low, ``out_data``
included. Released 1.0 ns after a rising ``clk`` edge, the earliest that the
constraints allow, it has the removal margin given in the table below. A
pattern that releases ``rst_n`` should do so well after that edge.

.. include:: integration_figures.rst
   :start-after: .. section scan-ports
   :end-before: .. end scan-ports

.. include:: integration_figures.rst
   :start-after: .. section scan-chains
   :end-before: .. end scan-chains

The chain whose first register is on the falling ``clk`` edge takes its first
bit 20 ns after the rising one, which the input timing above covers with the
setup margin that the table gives for its head. A negative margin in the
table is an open item of the sign-off run. The scan shift simulation of the
final netlist (``make scan-sim``) shifts a pattern through every chain:

.. include:: integration_figures.rst
   :start-after: .. section scan-load
   :end-before: .. end scan-load

Memory BIST is run over SPI at the functional 120 MHz ``clk``, with
``test_mode`` and ``scan_enable`` low:

1. Clear ``CTRL.run`` and wait until ``STATUS`` bits 0 to 2 and 6 (running,
   firing active, drain busy, calibration clearing) are all clear.
2. Write 1 to ``COMMAND.bist_start`` (``COMMAND`` = 0x2).
3. Read ``STATUS``. ``bist_refused`` (bit 5) means that the datapath or the
   calibration was busy and nothing started. ``bist_busy`` (bit 3) is set
   while BIST runs.
4. Poll ``STATUS`` until ``bist_done`` (bit 4) is set, then read
   ``BIST_RESULT``: bit ``i`` is 1 for a memory that failed (0 to 7 banks 0
   to 7, 8 sequence table, 9 correction table, 10 accumulator memory).
5. Reload the sequence and correction tables, which BIST leaves at zero.

BIST runs March C- on the 11 memories in five groups (bank pairs, then the
three tables) and takes at most 25,000 ``clk`` cycles. The testbench's
``bist`` run measures it to the last busy status of its 4.4 us polling:

.. include:: integration_figures.rst
   :start-after: .. section bist
   :end-before: .. end bist

During BIST, table writes are ignored, table reads return 0 and the registers
stay accessible.

Power
-----

.. list-table:: Supplies
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads (numbers of the pad table)
   * - ``VDD``
     - 1.2 V, core
     - 6, 25, 45, 67
   * - ``VSS``
     - 0 V, core
     - 7, 23, 44, 68
   * - ``IOVDD``
     - 3.3 V, pad ring
     - 5, 26, 46, 66
   * - ``IOVSS``
     - 0 V, pad ring
     - 8, 22, 43, 69

Power was computed at the typical corner from the testbench's activity in
two windows, which the table gives: the peak workload (a receive window on
both lanes with calibration accumulating while the previous aperture drains)
and the memory BIST run. The activity comes from a simulation without cell
delays, so glitch power is left out. The analysis does not split the pad
cells' power between ``IOVDD`` and ``VDD``, so the core current counts the
core cells and macros alone, and the pad current is an estimate with all pad
power on ``IOVDD``.

.. include:: integration_figures.rst
   :start-after: .. section power
   :end-before: .. end power

The static drop is computed with ideal supplies at the feed points of each
core net (below) and no current from the pad cells. The specification's limit
is 2% at 1.25 times the peak workload's power, which is 1.6% at the simulated
power. The drop of the package and the board comes on top of these figures.

.. include:: integration_figures.rst
   :start-after: .. section ir-drop
   :end-before: .. end ir-drop

Each core pad drives the supply rail inside the pad ring, and the core ring's
TopMetal2 straps run out to that rail about every 110 um. The feed points are
the ends of the two straps nearest each core pad, one on either side of its
centre, 1 um inside the strap's outer end. The resistance of the rail between
pad and strap, about 0.1 ohm, is left out. ``make feed-points`` derives them
from the final database (``scripts/feed_points.tcl``) and prints them as the
``sources.VDD`` and ``sources.VSS`` lines of the sign-off configuration. The
points below are those of the sign-off run's configuration, checked against
the feed points of its IR analyses.

.. include:: integration_figures.rst
   :start-after: .. section feed-points
   :end-before: .. end feed-points

Constraints
-----------

Each mode has its own SDC under ``constraints/``: ``func.sdc``,
``mbist.sdc``, ``shift.sdc`` and ``capture.sdc``. They share the clock,
environment and interface files. ``flow.sdc`` is the implementation's single
SDC, with ``test_mode`` and ``scan_enable`` left free so that one placement
serves every mode.

Views
-----

``make views FLOW_VARIANT=NAME`` writes the hand-off views of a variant from
its final database and sealed GDS into ``build/flow/views/NAME``
(``flow/views.mk``). It reads both as they stand and never rebuilds them, so
``make gds`` comes first. ``VIEWS_ODB`` and ``VIEWS_GDS`` may name other
files. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Check in ``make views``
   * - ``pteropod_fes.gds``
     - the sealed and filled GDS
     - its top cell's bounding box equals the LEF outline
   * - ``pteropod_fes.lef``
     - abstract: the die outline, every bond pad as a pin on TopMetal2 (the
       four pads of a supply as four ports of one pin), every routing layer
       blocked over the die
     - as above
   * - ``pteropod_fes_lvs.v``
     - final netlist with supply connections and every cell, for LVS
     - links to the kit's LEF views with every supply pin connected
   * - ``pteropod_fes_sim.v``
     - final netlist for simulation, without the cells that drive nothing
       (fill, decap, antenna diodes, supply pads, pad fillers and corners,
       bond pads)
     - reads back with the typical Liberty and each mode's SDC with every
       object matched
   * - ``pteropod_fes_func.sdc``, ``_mbist``, ``_shift``, ``_capture``
     - each mode's constraints as sign-off reads them, the files they source
       written in place
     - as above
   * - ``pteropod_fes_slow.spef``, ``_typ``, ``_fast``
     - parasitics at each corner, the RC scaled by 1.11 (slow) and 0.89
       (fast) as sign-off extracts them
     -
   * - ``pteropod_fes_slow.lib``, ``_typ``, ``_fast``
     - timing model of the ``func`` mode, each written in a session with its
       corner alone, and without the board driver of the constraints
       (``set_driving_cell``), whose delay the model writer would otherwise
       add into every arc from a port (0.10 to 0.17 ns at the fast corner on
       the database of the run of 1ff3277): the models' arcs start at the
       bond pad with an ideal edge
     - each reads back, and the ``clk`` insertion delay falls from slow to
       fast
   * - ``pteropod_fes_pinout.rst``
     - the pad table of this chapter
     - every pad is a port of the RTL top and every port has a pad

``make pinout`` writes the pad table of this chapter (``doc/pinout.rst``)
from the final database of ``FLOW_VARIANT``.

The gate-level simulation of sign-off writes its own netlist from the same
final database. It differs from ``pteropod_fes_sim.v`` only by the antenna
diodes (counted in the first table of this chapter) and the 76 bond pads,
which have no function.

Design plan
===========

pteropod-fes is the catheter front-end sequencer of a solid-state IVUS console.
It takes two 12-bit ADC lanes, checks each firing's header against a sequence
table, corrects every sample for its receive element, collects four firings as
one aperture in eight SRAM banks and sends the aperture out depth-major on a
forwarded 60 MHz clock. It also drives the catheter multiplexer and calibrates
its own corrections in the background. The chip is one flat level in IHP
SG13G2, ``pteropod_fes``, with a ring of 76 pads and 11 SRAM macros. There is
no hardened partition, so flat timing is the sign-off timing.

What is seen at the ports and registers is specified in the interface chapter
(``doc/interface.rst``). This chapter covers the implementation: units, clocks,
modes, memories, floorplan, power and the budgets derived from them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Memory
   * - ``adc_capture``
     - registers both lanes and the marker on ``adc_clk`` once, counts the
       1,024 samples of a firing, flips the frame toggle, and crosses each
       word into ``clk`` through an 8-word asynchronous FIFO with Gray
       pointers
     -
   * - ``sequencer``
     - toggle synchronizer and select issue, current and next entry
       registers, header check, drop and overrun events, pointer, run start
       and stop, aperture bookkeeping, delayed sample stream to the lanes
     - sequence table 64x64
   * - ``correction_lane`` (two)
     - gain, whole-sample delay, ``TAPS``-tap interpolator, packing of four
       samples into a 64-bit word. A firing comes as ``fire_start`` with
       ``fire_accept``, ``fire_half`` and ``fire_slot``, then the correction
       word with ``correction_valid``, then the 1,024 samples with
       ``sample_valid`` and ``sample_depth``. An accepted firing gives word
       ``w`` of pair ``2 fire_slot + LANE`` holding depth ``4w + j`` in bits
       ``[16j+15:16j]``, and every firing gives ``done`` after its last sample.
       The next firing's ``fire_start`` and correction word may come while
       the last samples of the one before are still in the lane, since each
       stage takes a firing's fields with that firing's first sample
     -
   * - ``calibration``
     - correction table arbitration, window sums, accumulator updates,
       sign-step update of the correction words
     - correction table 64x64, accumulator 64x64
   * - ``aperture_memory``
     - skewed bank mapping, write broadcast, drain queue, depth-major read
       scheduler, bank interfaces and the shared read bus
     - eight banks 512x64
   * - ``output_formatter``
     - 16-slot FIFO, slot sequencing, output registers on ``clk_div2``
     -
   * - ``spi_slave``, ``spi_regs``
     - SPI shift register and holding registers on ``spi_sck``, register
       file, counters, table access and BIST start on ``clk``
     -
   * - ``mbist_controller``
     - March C- in five groups over the macros' BIST ports
     -
   * - ``clock_control``
     - test clock muxes, divide-by-two, ``out_clk`` register, reset
       synchronizers
     -

Wrappers stand between the units and the kit: ``pad_input``, ``pad_output``
and the supply pads, ``clock_mux``, ``clock_inverter``, ``synchronizer``,
``reset_synchronizer``, ``scan_output_mux``, and the memory wrappers
``sram_512x64`` and ``sram_64x64`` with their ``mbist_collar``.

Data flow
~~~~~~~~~

Data runs west to east: ADC pads, FIFO, sequencer, lanes, banks, read bus,
formatter, output pads. The sequencer forwards each firing's 1,024 words to
both lanes behind a fixed delay of at least 8 cycles after the header, which
leaves time to fetch both correction words (at most 6 cycles). Both lanes have
the same fixed latency, so their words for one depth reach the banks in the
same cycle.

A header may follow the previous firing's last sample at once, while that
firing's last samples are still about 18 cycles from the banks. So each
firing's state travels with its own samples. A first-sample flag runs down the
sample delay and sets the depth count, the lanes give each stage its own copy
of the firing's destination and correction word when the first sample reaches
it, and a two-entry queue in the sequencer holds each firing's close decision
and status until the lanes report that firing done.

A word of pair ``p`` and word index ``w = depth / 4`` goes to bank
``(p + w) mod 8`` at address ``{half, p, w[7:3]}``. For a fixed half this is
one-to-one, since ``p`` and ``w mod 8`` fix the bank and ``w[7:3]`` the rest
of the address. The lanes write pairs ``2s`` and ``2s + 1`` at the same ``w``,
which lie in adjacent banks. The drain reads the eight pairs of one depth,
whose words lie in eight different banks. A read that meets a write on its
bank waits one cycle.

Select path
~~~~~~~~~~~

The marker is registered once on ``adc_clk`` (``frame_q``). The header word
carries that bit through the FIFO, and a toggle flipped from the same register
one ``adc_clk`` cycle later crosses into ``clk`` through two flip-flops. A
change of the synchronized toggle loads ``cath_sel`` from the next-entry
register in the next flop. Both paths start from ``frame_q``, so each marker is
seen exactly once on each.

The sequencer holds two entry registers. ``current_entry`` is checked against
the next header. ``next_entry`` supplies the select issued at that header's
marker. Only after both events of one marker, in either order, does
``next_entry`` move to ``current_entry`` and the entry after it get read.
Each entry is therefore read once per lap, and its select and its header check
use the same copy.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - ``clk``
     - pad ``clk``, south edge, east end
     - 8.333 ns
     - everything not listed below
   * - ``adc_clk``
     - pad ``adc_clk``
     - 10.0 ns
     - ADC registers, word counter, frame toggle, FIFO write side
   * - ``spi_sck``
     - pad ``spi_sck``
     - 50.0 ns
     - SPI shift register, bit counter, holding registers, MISO register
   * - ``clk_div2``
     - divider register and ``u_div2_clock_mux``
     - 16.667 ns
     - output registers
   * - ``out_clk``
     - port ``out_clk``
     - 16.667 ns
     - forwarded output clock

``adc_clk`` and ``spi_sck`` are asynchronous to ``clk``. Every crossing is a
two-flop synchronizer, a Gray-coded FIFO pointer, or a held word qualified by
a synchronized toggle, and each is bounded by a maximum delay of 8.0 ns.

``clk_div2`` is defined on the clock mux after the divider, because the tree
builder fails on a clock defined at the divider's own output. ``out_clk`` is
the inverse of the divider taken through a register clocked by an inverted
``clk``. It rises 12.5 ns after ``clk_div2``. The output data change on the
rising edge of ``clk_div2``, 4.17 ns after an ``out_clk`` rising edge at the
pins, and are sampled at the next one, 12.5 ns after launch. Against the
receiver's 7.5 ns setup and 1.0 ns hold this leaves 5.0 ns and 3.2 ns before
pad and OCV skew. The output registers in the ``clk`` domain update only when
the divider is high, so each value is held two ``clk`` cycles and captured
once by ``clk_div2``.

``rst_n`` asserts asynchronously. The ``clk``, ``adc_clk`` and ``clk_div2``
domains release it through their own reset synchronizers, so a domain whose
clock is stopped stays in reset. The datapath reset adds the soft reset (four
``clk`` cycles) to ``rst_n`` before the synchronizers of ``clk`` (datapath),
``adc_clk`` and ``clk_div2``. The registers, counters and ``cath_sel`` use
the chip reset alone. The SPI shift register and bit counter are cleared
asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high, and released
without a synchronizer because ``spi_sck`` runs only inside a transaction. The
host's ``spi_cs_n`` to first-edge setup is their recovery margin. The holding
registers and their toggles are cleared by ``rst_n`` only, so raising
``spi_cs_n`` right after the last edge cannot lose a word.

Every net that drives reset pins from a logic cell or the ``rst_n`` pad is
buffered as a planned tree after global placement, before timing repair: the
pad's net and the SPI clear, the four synchronized resets, and the
synchronizers' own clear. A ``sg13g2_buf_4`` sits beside the source, a trunk
of ``sg13g2_buf_8`` repeaters (one every 400 um) runs to the middle of the
net's pins, and the pins are split by place into leaves of at most 8 pins
within 250 um, each on a ``sg13g2_buf_2``, with ``sg13g2_buf_8`` or
``sg13g2_buf_16`` branches above them. The tree's cells and every net above
the leaves are kept from later repair. The slew at every reset pin is at most
0.5 ns at the slow corner (``make check-reset-slew``).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Purpose
   * - ``func``
     - all five
     - ``test_mode`` 0, ``scan_enable`` 0, ``A_BIST_EN`` 0
     - operation
   * - ``mbist``
     - all five
     - ``test_mode`` 0, ``scan_enable`` 0, ``A_BIST_EN`` 1
     - memory BIST at 120 MHz
   * - ``shift``
     - ``clk`` at 40 ns
     - ``test_mode`` 1, ``scan_enable`` 1
     - scan shift at 25 MHz
   * - ``capture``
     - ``clk`` at 40 ns
     - ``test_mode`` 1, ``scan_enable`` 0
     - stuck-at capture

In ``test_mode`` the clock muxes put the ``adc_clk``, ``spi_sck`` and
``clk_div2`` domains on ``clk``, the reset synchronizers pass ``rst_n``
straight through, and the asynchronous SPI clear is held off. Eight chains run
from ``adc_data_a[i]`` to ``out_data[i]``. A chain never ends on a
synchronizer's first stage, and the one falling-edge register starts a chain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
   * - ``g_bank[0..7].u_bank``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
   * - ``u_sequence_table``, ``u_correction_table``, ``u_accumulator``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36

At the slow corner the macros' clock-to-output is 6.4 ns (512x64) and 5.2 ns
(64x64) of the 8.333 ns period. The wrappers therefore register every macro
input and the whole ``A_DOUT`` bus right at the pins, with no logic between,
and a read takes three cycles from request to data. ``A_BM`` and
``A_BIST_BM`` are tied high (whole-word writes), ``A_DLY`` is tied to 1, and
the BIST data pins share one pattern net per memory. The macros' input hold
times (``A_DIN`` about 1.0 ns slow and 0.38 ns fast, ``A_ADDR`` 0.85 and
0.34 ns) exceed a register's clock-to-output, so about 840 functional inputs
need one or two delay cells each. That is about 1,500 cells in the channels.

Memory BIST runs March C- (``up(w0)``, ``up(r0,w1)``, ``up(r1,w0)``,
``down(r0,w1)``, ``down(r1,w0)``, ``up(r0)``) in five groups: bank pairs 0-1,
2-3, 4-5, 6-7, then the three tables. Ten operations a word give 5,120 cycles
for each bank group and 640 for the tables, about 21,200 cycles in all. At the
typical access energies (512x64 write 80 pJ, read 69 pJ) two banks at a time
draw about 9 mW, below the functional peak.

Budgets
-------

Throughput
~~~~~~~~~~

The drain sends one slot per ``clk_div2`` cycle: 8,192 slots in 16,384
``clk`` cycles (136.5 us). Four firings at the fastest rate take 160 us
(19,200 cycles). The last firing of an aperture is stored about 1,300 cycles
after its marker, so the drain must end within about 17,900 cycles of that
point. It ends in 16,384. The banks see at most two writes per 4.8 cycles and
one read per two cycles, so the read side has at least 0.6 reads a cycle to
spare for conflicts against the 0.5 it needs, and the 16-slot output FIFO
never runs empty inside an aperture.

Select latency
~~~~~~~~~~~~~~

From the ``adc_frame`` edge at the pad: up to 5.5 ns to ``frame_q``, 10 ns to
the toggle, up to one ``clk`` cycle to the first synchronizer flop, one to the
second, one to ``cath_sel``. That is about 6 cycles against the specification's
8. The table read is off this path.

Floorplan
~~~~~~~~~

The macros cover 8 x 150,102 + 3 x 50,489 = 1,352,287 um2. The frozen netlist
has 463,797 um2 of standard cells without the buffers that ABC inserts, so 52%
utilization needs (1.352 + 0.464) / 0.52 = 3.492 mm2, a core of 1,868.8 um
square, which is 1,869.12 x 1,871.1 um on whole sites and rows. The core is
sized from the cells alone, and the floorplan fails if the bank row does not
fit it.

The bank row is 115 (ADC corner) + 784.48 + 140 (spine) + 784.48 + 40 (east
channel) = 1,864.0 um, which leaves 5 um. The 20 um that the 52% core takes
from the earlier 1,889 um row come from the ADC corner. In the placed ``base``
database the ADC corner held 87 cells over the height of the bank array, 1%
of its area, and carries only the write feed to the west column. The spine
was 16% full of cells and its congestion map reached 80 to 90% of its tracks
(finding R9), and the east channel carries the routes to the north-east pads.
The pad ring takes 320 um a side (seal ring 70, bond pad 70, pad 180) and the
core ring 40 um, so the die is 2,594 um square (6,728,836 um2). A side holds
1,954 um of pads between its corner cells, so the north and east sides take
their 23 pads at a pitch of 85 um. Placed utilization, cells and macros over
the core with scan and taps, is 55.4%.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - bank array
     - north, 2 columns by 4 rows, 1,025 um tall
     - rows A and B face across channel N, C and D across channel S; A and C
       R0 (pins south), B and D MX (pins north)
   * - channels N and S
     - between facing rows, 100 um
     - bank interfaces, collars, hold delay cells
   * - back strips
     - above row A and between rows B and C, 30 um
     - spare cells and straps only
   * - spine
     - between the bank columns, 140 um
     - write broadcast to the east column, read bus
   * - ADC corner
     - west of the array, 115 um
     - ``adc_capture``, write feed to the west column
   * - east channel
     - east of the array, 40 um
     - routes from the output stage to the north-east pads
   * - tables
     - south edge
     - correction table (MX) at the south-west corner, sequence table (MX)
       east of it, accumulator (R0) above the correction table with
       ``calibration`` between them
   * - lanes, sequencer, registers, crossbar, formatter
     - south half
     - lanes south-west, sequencer and registers south centre near the
       ``cath_sel`` pads, crossbar at the spine's mouth, formatter
       south-east near the clock pad

The array height is 30 + 191.34 + 100 + 191.34 + 30 + 191.34 + 100 + 191.34 =
1,025.4 um. Vertical routing over a bank is limited to TopMetal1, since the
macros block Metal1 to Metal4, so north-south signals use the spine, the ADC
corner and the east channel.

Pads per side: west 18 (14 signal), north 23 (19 signal), east 23 (19
signal), south 12 (8 signal), each side with one ``VDD``, ``VSS``, ``IOVDD``
and ``IOVSS``.

Clock tree
~~~~~~~~~~

``clk`` enters at the south-east corner, the corner farthest from the ADC
lanes and most banks. The tree is built to a plan (``flow/pre_cts.tcl``),
which finds its sinks by query:

- a trunk of seven buffers from the pad to the spine's south mouth, one every
  250 um;
- at the mouth, four branches: up the spine to a root in the middle of
  channel N, to a root in the middle of channel S, to a root at the centre of
  the south logic and tables, and to the test clock muxes of the ADC, SPI and
  divided domains;
- below each root, a tree that the tree builder clusters over that group's
  sinks alone, eight or fewer to a leaf (the Liberty fanout limit).

The registers of channels N and S and the spine beside them hang on their
channel's root, every other ``clk`` register on the south root. Left to
itself, the tree builder centred one tree on the whole core and legalized the
buffers meant for the bank array below it, so the channels' leaves hung on
wires of up to 850 um and arrived 0.4 to 0.6 ns after the south.

After the trees are built, each branch is delayed by buffers before its root
until the middle of its registers' arrivals meets the latest branch's
(``flow/cts.tcl``). Only the registers reached through buffers count there.
Each clock gate, the clock inverter of ``out_clock`` and each SRAM's clock
pins then hang on a buffer of their own, fed from a tap net higher in the
tree through up to a few delay buffers, both chosen by timing. A gate's
registers meet the middle of the branch registers' window, those at the
memories' address and data pins 0.10 ns later. An SRAM's clock pins run
0.30 ns before its control registers, and never more than 0.47 ns before the
latest register. The test clock muxes stay early: their domains are timed
against the tester's inputs at the pads in shift and capture. At the tree
stage the slow corner sees 0.4 ns for the pad, 0.9 ns for the trunk and 1.8 to
2.0 ns for a branch and its tree, 2.77 to 3.30 ns against the 3.5 ns cap.

The tree builder takes one buffer, ``sg13g2_buf_16``, for every tree; the
gated trees' buffers are resized after it: ``sg13g2_buf_4`` at leaves whose
registers lie within 200 um, ``sg13g2_buf_8`` at leaves up to 300 um and
above the leaves, and the builder's ``sg13g2_buf_16`` at wider leaves. The chains are
timed on legal positions: the design is legalized before each round of timing,
and a last pass keeps each chain on its tap and steps its delay buffers alone.
A chain's buffer is sized by the wire to its gate (``sg13g2_buf_4`` up to
250 um, ``sg13g2_buf_8`` to 500 um, ``sg13g2_buf_16`` beyond), for the 0.15 ns
clock-pin slew at the typical corner, and a clock net with more than eight
loads has its loads, but for the planned branch buffers, split by position
behind ``sg13g2_buf_8`` repeaters, for the Liberty fanout limit. The chains
are settled again after the setup repair (runs/clock_schedule.rst, Tap chains
on legal positions, gated trees, fanout and slew).

Power
~~~~~

The static drop limit is 2% at 1.25 times the peak workload's power, which is
1.6% (19.2 mV) at the simulated power. The functional peak is estimated at
40 mW, 33 mA from four ``VDD`` pads.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width, pitch (um)
   * - core ring
     - TopMetal1, TopMetal2
     - 10, spacing 5 (TM2.bR), joined to the four core pads of each net
   * - mesh
     - TopMetal1 vertical, TopMetal2 horizontal
     - 2.2 and 4.0, pitch 151.2
   * - rails
     - Metal1 follow-pins
     - 0.44
   * - macro straps
     - Metal5 across each SRAM's Metal4 supply pins
     - 2.0, pitch 40 on the banks and 20 on the tables

Each pad feeds about 8.3 mA, half each way along the ring. A resistive model
of ring and mesh with one pad at the middle of each side and a uniform load
gives 2.8 mV, and the rails and vias about 0.3 mV more: 3.1 mV, 0.26% of the
supply against the 1.6% budget. The Metal5 pitch is set by the macros' pins,
whose ``VDD!`` covers only the lowest 38.8 um of the macro and ``VDDARRAY!``
the part above 45.5 um. These figures are estimates until the sign-off power
and drop runs replace them.

Cell count and ``TAPS``
-----------------------

``TAPS`` (2 to 6) sets the interpolator length. The first synthesis at
``TAPS`` = 4 gave 30,546 logic cells and 36,843 placed cells, above the
31,000 planned. The taps share 36 bits at every ``TAPS``, so a lane's size
moves little: 5,947 cells at 2, 6,132 at 3, 6,399 at 4, 6,291 at 5 and 6,334
at 6. ``TAPS`` = 2 comes nearest the plan and is the built value: 30,676 cells
after synthesis and 35,409 placed, spare cells included. A lane then
interpolates linearly between two samples, which is also the rule that
calibration writes.

RTL freeze
----------

The RTL is frozen as of commit 332c3e8: ``rtl/`` and ``design.json`` have not
changed since. The first routed database's sign-off (runs/first_signoff.rst)
called for no RTL change: the netlist proved equal to the synthesized one,
structure and crossings passed, and every miss was in timing, electrical
limits or configuration. Coverage stands at 99.0% of lines and 97.3% of
branches, and the testbench passes on the RTL and on the synthesized
netlist. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit and in the run record that follows it.

For release 1.2 the freeze is lifted for the changes of the next section
alone: the clock gates (release 1.0's power report: the clock network drew
24.0 mW of the 67.6 mW of core power at the peak workload, and 24.2 mW in
memory BIST), the registered read conflict (the worst setup path, finding
R11) and the Gray pointer's top bit in ``adc_capture`` (the crossings check on
the first gated placement found ``write_pointer[3]`` unlisted, since synthesis
merged the two equal registers under either name).

Release 1.2
-----------

Release 1.2 is a new mask set with release 1.1's function, pinout, outline,
regions, macro places, power grid and modes. It gates the clocks of register
groups that load on one condition, clocks the macros earlier than their input
registers by a planned offset, registers the read conflict and buffers the
resets as planned trees.

Clock gates
~~~~~~~~~~~

A gate is ``clock_gate``, a wrapper on ``sg13g2_slgcp_1``, whose test enable is
``scan_enable``: in ``shift`` every gate is open, and in ``capture`` and the
functional modes each follows its enable. Each enable is the select of the
feedback multiplexer that the gate replaces, read from the RTL, or a superset
of it from registers. A register cleared by reset holds its reset value with
its gate closed until its first load. Groups under 8 registers keep their
multiplexers, as do the synchronizers, the reset synchronizers, the divider,
``out_clk``, the macros' ``memory_enable``, ``write_enable`` and
``read_enable``, the BIST controller's macro controls and its ``done`` flag,
and ``CTRL``'s two bits. The register counts are from the synthesized netlist
(``scripts/gate_groups.py``, which fails on a gate with fewer than 8
registers): 77 gates with 3,314 of the 4,931 registers behind them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Enable
   * - bank wrappers (8), address and write data
     - 8
     - 584
     - ``write_a_bank[i] || write_b_bank[i] || (reading && read_bank[i])``
   * - bank and table wrappers (11), ``A_DOUT`` capture
     - 11
     - 704
     - ``read_issued | bist_read_issued``, a functional or BIST read issued
       a cycle earlier
   * - sequence table, address and write data
     - 1
     - 70
     - ``fetch_pending || table_request``
   * - correction table, address and write data
     - 1
     - 70
     - ``lane_fetch || calibration_request || (corr_request &&
       !spi_correction_pending)``
   * - accumulator, address and write data
     - 1
     - 68
     - ``update_request || state == STATE_CLEAR || (acc_request &&
       !spi_accumulator_pending)``
   * - ``correction_lane`` (2), gain, delay and taps
     - 2
     - 112
     - ``correction_valid``
   * - ``correction_lane`` (2), delay line
     - 2
     - 384
     - ``sample_valid``
   * - ``correction_lane`` (2), interpolator history
     - 2
     - 64
     - ``scaled_valid``
   * - ``correction_lane`` (2), packing register
     - 2
     - 96
     - ``out_valid``
   * - ``correction_lane`` (2), output depth
     - 2
     - 20
     - ``shifted_valid``
   * - ``calibration``, window sums
     - 2
     - 82
     - ``term_valid``
   * - ``calibration``, terms
     - 1
     - 41
     - ``state == STATE_ACC_READ``
   * - ``calibration``, totals
     - 1
     - 62
     - ``state == STATE_ACC_WAIT && owner_update[2]``
   * - ``calibration``, stepped fields and taps
     - 2
     - 40
     - ``state == STATE_CORR_WAIT && owner_calibration[2]``, and for the
       taps also ``state == STATE_CORR_TAPS``
   * - ``calibration``, lane A correction word
     - 1
     - 56
     - ``owner_lane_a[2]``
   * - ``calibration``, firing elements
     - 1
     - 12
     - ``fire_start``
   * - ``spi_regs``, read data
     - 1
     - 64
     - ``(command_start && !table_read) || sequence_answer ||
       correction_answer || accumulator_answer``
   * - ``spi_regs``, command and write holding registers
     - 2
     - 80
     - ``command_toggle_sync ^ command_toggle_seen``, and
       ``write_toggle_sync ^ write_toggle_seen``
   * - ``spi_regs``, ``CAL_CONFIG`` and ``CAL_TARGET``
     - 2
     - 59
     - ``register_write`` with the register's index
   * - ``spi_regs``, event counters
     - 4
     - 64
     - ``clear_counters || (counted_event[i] && counter[i] != '1)``
   * - ``mbist_controller``, sequence state
     - 1
     - 33
     - ``start | (phase != PHASE_IDLE)``
   * - ``output_formatter``, FIFO entries
     - 16
     - 288
     - ``slot_valid && write_pointer == i``
   * - ``output_formatter``, holding registers
     - 1
     - 18
     - ``div2_phase``
   * - ``output_formatter``, slot counter and ``in_aperture``
     - 1
     - 14
     - ``pop``
   * - ``adc_capture``, FIFO words (on ``adc_clk``)
     - 8
     - 200
     - ``push && write_pointer[2:0] == i``
   * - ``adc_capture``, read pointer and word
     - 1
     - 29
     - ``!fifo_empty``

The bank request enable is a superset of the bank's ``bank_enable``, which
also needs ``issue``, so no gate enable lies on the scheduler's path (finding
R11). A held address or write word is harmless because the macro reads its
pins only with ``A_MEN`` or a BIST enable. Every gated unit is proved equal to
a baseline form, cycle for cycle after reset (``tests/formal``).
``aperture_memory`` and ``mbist_controller`` are proved against the ungated
RTL, and ``output_formatter`` and ``adc_capture`` against their form at commit
41f17ee, which gated only their FIFO entries. ``sequencer``,
``correction_lane``, ``calibration`` and ``spi_regs`` are proved against
reference forms in ``tests/formal/reference``. Each is the unit at commit
41f17ee (3d08cbf for ``sequencer``) with the function of the present RTL, and
the registers that the present RTL gates load there on their own conditions.
Of these only ``calibration`` and ``spi_regs`` keep gates of 41f17ee (window
sums, update step, read data, configuration and counters). In both forms every
register behind a gate is modelled as a register that loads on the gate's
enable, so a gate that the baseline form already has is not proved. The
lane's proof, at the chip's two taps, checks 4 cycles from reset, the depth of
its induction, because a longer bounded check does not finish on the
multipliers. ``adc_capture``'s proof steps both of its clocks together, so it
does not cover their phase.

In synthesis (``make synth``) the gates of the delay lines, histories, packing
and depth registers, ``correction_a``, the element and SPI holding registers,
the formatter's holding register and slot counter and the ADC read side take
2,366 cells out of the netlist (34,434 to 32,068), 175 of them
``sg13g2_mux2_1``, and 24,361 um2 of standard-cell area (513,248 to 488,887
um2, pads and macros excluded). The register count stays 4,931.

The holding registers of ``spi_regs`` stay the destinations of the SPI
crossings. Their gate opens on a change of the synchronized toggle, which is
the load condition they had, so the crossings are as before. The gate of
``output_formatter``'s holding registers follows the divider's register, which
itself stays ungated.

A group that loads on one condition is gated when it has 8 registers or more.
The remaining enabled registers load on several conditions or come in groups of
fewer than 8 (for example the lanes' ``line_count``, the firing state
registers and ``window_done``).

A gate's clock pin is 0.35 to 0.45 ns earlier than its registers' at the slow
corner, so its enable has that much less of the cycle than a register's D
input. Each enable comes from registers through a few gates, and the tightest
of the first 62 before placement (ideal clocks, slow corner) had +3.6 ns. Of
the later gates, the enables of the lanes, of ``correction_a`` and of the
formatter's holding registers are register outputs. ``sample_valid`` and
``fire_start`` are output registers of the sequencer, and ``div2_phase`` is the
divider's register. The SPI holding enables pass one XOR gate, the ADC read
enable about four levels (Gray code and a 4-bit compare) and the formatter's
``pop`` about seven (a 16-to-1 selection of ``fifo_first``, the level compare
and ``start``). The slack of these later enables has not been measured yet.
Each gate is placed beside its registers, so that the tree below it is one or
two levels.

Bank clock schedule
~~~~~~~~~~~~~~~~~~~

Every macro clock pin (``A_CLK``, ``A_BIST_CLK``) is taken from the ungated
tree, never from a gate's output, since a macro clocked from behind its
``A_DOUT`` gate would see an edge only after a read (finding R14). The tree
script taps each macro by timing query so that its clock pins arrive a planned
offset before the ungated control registers at its ``A_MEN``, ``A_WEN`` and
``A_REN`` pins. ``make check-clock-tree`` reports the offset at both corners
and fails if a clock gate lies between a macro clock pin and the root.

The offset comes off the macros' input hold need (``A_DIN`` 1.03 to 1.05 ns
slow and 0.40 ns fast, ``A_ADDR`` 0.85 and 0.34 ns), costs the input
registers' setup to the macro little (their paths are a few microns long) and
adds to the 6.4 ns read path's slack. It is bounded by the skew limit over all
sinks: 0.6 ns less release 1.0's register spread of 0.263 ns leaves
0.337 ns, so the plan is 0.30 ns at the slow corner. Built from buffers, the
offset is about half that at the fast corner. The tree script caps each
macro's offset so that no macro pin comes more than 0.55 ns before the latest
register, which leaves 0.05 ns for routing.

With 0.30 ns slow and about 0.15 ns fast, one ``sg13g2_dlygate4sd3_1`` on an
``A_DIN`` pin leaves about +0.05 ns of hold at both corners. A repair margin
of 0.1 ns would add a second cell on every ``A_DIN`` pin (finding R12), so
the margin at the functional macro inputs is set from the flow's hold
estimate error at those pins, measured against sign-off on release 1.1's final
database: first percentile -0.046 ns at the fast corner (769 pins, median
-0.016, worst -0.055), hence 0.05 ns (``MEMORY_HOLD_SLACK_MARGIN``). Every
other pin keeps 0.1 ns, and sign-off still needs every pin at 0 ns or more
with the 50 ps uncertainty. The target is 900 delay cells at the bank and
table inputs (release 1.0: 1,584). The runs of the schedule are in
runs/clock_schedule.rst.

Read conflict
~~~~~~~~~~~~~

The scheduler's conflict test (the pending read bank against both lanes' bank
selects) is computed a cycle early from the D inputs of ``read_bank``,
``write_a_bank`` and ``write_b_bank`` and registered as ``read_conflict``.
``issue`` then comes from registers through a few gates, and one lane's
bank-select register no longer reaches every bank's enable in one cycle.

Reset trees
~~~~~~~~~~~

The reset trees are described under Clocks and resets. They are built after
global placement, before the clock tree, and their slew is checked by
``make check-reset-slew`` against 0.5 ns at the slow corner.

Interface
=========

pteropod-fes receives two 12-bit ADC lanes, checks every firing's header against
its sequence table, corrects each sample for its receive element, stores four
firings as one aperture and sends the aperture out depth-major. This chapter
describes what is seen at the pads and through the SPI register file. It is
the reference for the testbench and for the reference model in ``model/``.

All numbers are decimal unless written with a ``0x`` prefix. Bit fields are
written ``[msb:lsb]``. A signed value is two's complement.

Ports
-----

Every port is a pad. The supply pads (four ``VDD``, four ``VSS``, four
``IOVDD`` and four ``IOVSS``) have no signal and are not listed.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - (clock)
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``adc_clk``
     - in
     - (clock)
     - forwarded ADC clock, up to 100 MHz
   * - ``adc_frame``
     - in
     - ``adc_clk``
     - frame marker, high with the header word
   * - ``adc_data_a[11:0]``
     - in
     - ``adc_clk``
     - lane A word; scan inputs 0 to 7 on bits 7 to 0 in test mode
   * - ``adc_data_b[11:0]``
     - in
     - ``adc_clk``
     - lane B word
   * - ``out_clk``
     - out
     - (clock)
     - forwarded output clock, ``clk`` divided by two
   * - ``out_valid``
     - out
     - ``out_clk``
     - the slot holds an accepted sample
   * - ``out_aperture``
     - out
     - ``out_clk``
     - first slot of an aperture
   * - ``out_data[15:0]``
     - out
     - ``out_clk``
     - corrected sample; scan outputs 0 to 7 on bits 7 to 0 in test mode
   * - ``cath_sel[6:0]``
     - out
     - ``clk``
     - catheter multiplexer select code
   * - ``spi_sck``
     - in
     - (clock)
     - SPI clock, up to 20 MHz
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out
   * - ``test_mode``
     - in
     - static
     - 0 in operation; 1 selects the scan test configuration
   * - ``scan_enable``
     - in
     - static
     - scan shift enable, used only with ``test_mode`` high

``test_mode`` and ``scan_enable`` must be held low in operation.

ADC port
--------

Words are sampled on the rising edge of ``adc_clk``. A firing is one word with
``adc_frame`` high (the header) followed by exactly 1,024 sample words on the
next 1,024 ``adc_clk`` cycles, with ``adc_frame`` low. The next header may
come on the rising edge of ``adc_clk`` right after a firing's last sample.
Words outside a firing are ignored. The marker is high for one ``adc_clk`` cycle.

A word reaches the core at the rising edge of ``adc_clk`` after the one that
samples it, so a firing's last sample is stored only after one more rising
edge.

Firings start at most every 40 us. A marker that arrives while the previous
firing's 1,024 samples are still being received is ignored, and its word is
taken as a sample.

.. list-table:: Header word
   :header-rows: 1

   * - Lane bits
     - Field
   * - ``[11:6]``
     - transmit element, 0 to 63
   * - ``[5:0]``
     - receive element, 0 to 63

Lane A's header names lane A's transmit-receive pair and lane B's names lane
B's. Sample words carry a signed 12-bit sample on each lane. The sample that
follows the header by ``n + 1`` cycles has depth ``n`` (0 to 1,023).

Sequence table
--------------

The sequence table holds 64 entries. The sequencer walks it from entry 0, one
entry per firing, and returns to entry 0 after an entry with the
end-of-sequence flag, or after entry 63.

.. list-table:: Sequence entry (64-bit word)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[11:0]``
     - expected lane A header
   * - ``[23:12]``
     - expected lane B header
   * - ``[30:24]``
     - catheter select code
   * - ``[31]``
     - end of sequence
   * - ``[63:32]``
     - unused, stored and read back

The index of an entry modulo 4 is its slot in the aperture.

Run control
-----------

Setting ``CTRL.run`` requests a run. The run starts in the first cycle in
which the request is set and the datapath is idle (no firing being received,
an ignored one included, no aperture waiting to drain or draining, output stage empty, memory BIST not
running). At the start the pointer is set to entry 0, and entry 0's select code
appears on ``cath_sel`` within 16 ``clk`` cycles. The first marker must come at
least 1 us after the run starts.

Clearing ``CTRL.run`` ends the run. A firing that is being received is
finished first, and stored if it was accepted. The open aperture then closes and drains. Markers
that arrive while no run is active are ignored, and ``cath_sel`` keeps its
value. If ``CTRL.run`` is set again before the run has ended, the run goes on
as if it had not been cleared.

A run start does not wait for calibration. When ``run`` and ``cal_en`` are set
in one write, the accumulator clear ends before the first marker may arrive.

Marker and select
-----------------

At marker ``n`` (the marker of the firing of entry ``i``) the select code of the
following entry is driven on ``cath_sel``, so that the catheter is switched
before the next firing. The following entry is ``i + 1``, or 0 after an
end-of-sequence entry or entry 63. ``cath_sel`` changes at most one
``adc_clk`` period plus 4 ``clk`` cycles after the rising edge of ``adc_clk``
that samples the marker, which with ``adc_clk`` at 100 MHz is within 8 ``clk``
cycles of the rising edge of ``adc_frame`` at its pad. It holds until the next
marker. Before the first marker of a run it holds entry 0's code.

Each entry is read from the table once, as a whole: entries 0 and 1 when the
run starts, and every later entry at the marker of the entry two before it. Its
select and its header check use that copy, so a table write takes effect for
an entry three or more ahead of the entry of the last marker.

Header check
------------

The header of entry ``i``'s firing is compared with entry ``i``'s expected lane A
and lane B headers. A firing is accepted when both agree and the aperture half
that it belongs to has finished draining. Otherwise it is dropped.

- A header that disagrees increments ``DROP_COUNT``.
- A firing whose header agrees but whose aperture half is still draining
  increments ``OVERRUN_COUNT``.
- None of a dropped firing's samples is stored, and it is not used by
  calibration.
- The pointer advances either way.

``FIRING_COUNT`` counts every header received during a run.

Sample correction
-----------------

Each lane corrects its samples with the correction word of its receive element.
The word is read at the header and held for the whole firing, so a change to
the correction table applies from that element's next firing.

.. list-table:: Correction word (64-bit)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[35:0]``
     - interpolator taps, ``B`` bits each, tap ``k`` at ``[k*B+B-1:k*B]``
   * - ``[37:36]``
     - unused, stored and read back
   * - ``[43:38]``
     - fractional delay code ``f``, 0 to 63
   * - ``[47:44]``
     - whole delay ``D``, 0 to 15 samples
   * - ``[63:48]``
     - gain ``G``, unsigned, 4,096 is unity

The build parameter ``TAPS`` (``T``, 2 to 6) sets the tap width
``B = floor(36/T)`` and the tap scale ``S = B - 2``. Bits of ``[35:0]`` above
``T*B`` are unused. The current build has ``T = 2``, so ``B = 18`` and
``S = 16``.

For the sample ``x[n]`` at depth ``n`` of a firing, with ``sat16`` limiting a
value to -32,768 to 32,767 and ``>>>`` an arithmetic shift that rounds toward
minus infinity:

.. code-block:: text

   g[n] = sat16((x[n] * G) >>> 8)
   z[n] = g[n - D]                        z[n] = 0 for n < D
   y[n] = sat16((sum over k of c[k] * z[n - k]) >>> S)
                                          z[m] = 0 for m < 0

``c[k]`` is tap ``k`` as a signed ``B``-bit number. ``y[n]``, a signed 16-bit
value, is the stored sample. Samples of earlier firings never enter a firing's
interpolator or delay line.

Aperture
--------

An aperture holds the firings of four consecutive entries ``4k`` to ``4k + 3``
as slots 0 to 3. Slot ``s`` fills pairs ``p = 2s`` (lane A) and ``p = 2s + 1``
(lane B). Two aperture halves alternate.

An aperture closes:

- after the firing of its slot 3 entry,
- after the firing of an end-of-sequence entry,
- when the run ends.

It closes once that firing's last sample is stored, or at the header if the
firing is dropped. A closed aperture that stored at least one firing drains.
Slots whose firing was dropped, or that never came because the aperture closed
early, drain with ``out_valid`` low. An aperture that stored no firing is not
sent, and the next aperture uses its half.

With entries at most every 40 us and sequence lengths that are a multiple of
four, no firing is dropped for overrun.

Output port
-----------

The output port sends one slot per ``out_clk`` cycle. The receiver samples
``out_valid``, ``out_aperture`` and ``out_data`` on the rising edge of
``out_clk``.

A drained aperture is 8,192 slots on consecutive ``out_clk`` cycles with no
gap, depth-major: slot ``m`` carries depth ``m / 8`` of pair ``m mod 8``.
``out_aperture`` is high in slot 0 (depth 0, pair 0), whether or not that slot
is valid, and low in every other cycle. ``out_valid`` is high in the slots of
accepted firings. ``out_data`` carries the sample when ``out_valid`` is high and
0 otherwise. Outside an aperture ``out_valid``, ``out_aperture`` and
``out_data`` are low.

A receiver finds each pair and depth by counting ``out_clk`` cycles from the
slot with ``out_aperture`` high.

An aperture's first slot leaves at most 200 ``clk`` cycles after it closes
or after the previous aperture's last slot, whichever is later. Apertures
leave in the order in which they closed, and the next one may follow the last
slot of the previous one with no gap. At most two apertures wait or drain at
a time, one in each half. The drain of one aperture takes
16,384 ``clk`` cycles.

Calibration
-----------

With ``CTRL.cal_en`` set, every accepted firing adds to its receive elements'
entries in the accumulator memory. Changing ``cal_en`` from 0 to 1 first
clears all 64 entries, which takes at most 100 ``clk`` cycles. Firings whose header arrives
during the clear are not accumulated. ``cal_en`` is judged at each accepted
firing's header. Clearing it stops accumulation from the next header, and the
update of a firing whose header arrived with ``cal_en`` set still completes.

For each lane, over the fixed early window of depths 32 to 63:

.. code-block:: text

   E   = sum over n = 32..63 of (y[n] >>> 6)^2
   EML = sum over n = 32..47 of |y[n] >>> 4|  -  sum over n = 48..63 of |y[n] >>> 4|

.. list-table:: Accumulator word (64-bit)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - energy sum, unsigned
   * - ``[55:32]``
     - early-minus-late sum, signed 24-bit
   * - ``[61:56]``
     - firing count
   * - ``[63:62]``
     - zero

After a firing's window, lane A's element is updated and then lane B's. Each
update adds ``E`` and ``EML`` to the element's entry and increments its count.
When the new count is at least ``2^N`` (``N = CAL_CONFIG.shift``, 0 to 5),
the entry is cleared and the element's correction word is stepped:

.. code-block:: text

   e_avg = energy >> N          m_avg = early-minus-late >>> N
   G' = min(G + step, 65535)   if e_avg < CAL_TARGET
        max(G - step, 0)       if e_avg > CAL_TARGET
        G                      otherwise
   f' = min(f + 1, 63)         if m_avg >  deadzone
        max(f - 1, 0)          if m_avg < -deadzone
        f                      otherwise

The taps are then rewritten from ``f'``: with ``U = 2^S`` and ``c = (T - 1) / 2``
rounded down, tap ``c`` is ``floor((64 - f') * U / 64)``, tap ``c + 1`` is
``floor(f' * U / 64)`` and every other tap is 0. This is linear interpolation
for a delay of ``c + f'/64`` samples. Bits ``[35:0]`` are rewritten whole, so
unused tap bits become 0. The whole delay and bits ``[37:36]`` are kept. Both
elements of a firing are updated within 200 ``clk`` cycles after its depth 63
has been corrected, and the element's next firing uses the new word. When
both lanes name the same receive element, it is updated twice, and lane B's
update starts from the accumulator entry and correction word that lane A's
update left.

A calibration update and an SPI write to the same correction entry never
interleave. The step reads the correction word and later writes it back. An SPI
write that arrives between that read and that write is held until the write is
done, so the SPI value stands. An SPI write that is applied before the read,
including one that arrives while the accumulator entry is being updated, is
the word that the step starts from.

SPI
---

The SPI port is a mode 0 slave (``spi_sck`` idle low, both sides sample on the
rising edge). The master drives ``spi_mosi`` and samples ``spi_miso`` on rising
edges, most significant bit first. A transaction is exactly 88 clock cycles
with ``spi_cs_n`` low:

.. list-table::
   :header-rows: 1

   * - Edges
     - ``spi_mosi``
     - ``spi_miso``
   * - 1 to 16
     - command
     - 0
   * - 17 to 24
     - ignored
     - 0
   * - 25 to 88
     - write data, bit 63 first
     - read data, bit 63 first

.. list-table:: Command
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15]``
     - 1 read, 0 write
   * - ``[14:12]``
     - space: 0 registers, 1 sequence table, 2 correction table, 3 accumulator
       memory
   * - ``[11:6]``
     - zero
   * - ``[5:0]``
     - register or entry index

``spi_miso`` changes after rising edges. A read returns the value held at some
moment between the 16th and the 24th edge. For a register that moment is
within 6 ``clk`` cycles after the 16th edge. A write takes effect after the 88th
edge, registers within 8 ``clk`` cycles and table entries within 40. This is
before the next transaction can reach its 16th edge, so transactions act in
the order in which they are sent. ``spi_cs_n`` must stay high for at least
100 ns between transactions. A transaction that ends before its 88th edge
writes nothing, and edges after the 88th are ignored. A command with a nonzero
reserved field or with space 4 to 7, a write to the accumulator memory or to a
read-only register, and an access to an unlisted register have no effect and
read 0. The read data of every write transaction is 0.

Registers
~~~~~~~~~

Unlisted bits read 0. Counters are 16 bits, saturate at 65,535 and are cleared
by ``COMMAND.clear_counters`` and by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Fields
   * - 0
     - ``ID``
     - R
     - ``[31:0]`` = ``0x46455331``
   * - 1
     - ``CTRL``
     - RW
     - ``[0]`` run, ``[1]`` cal_en
   * - 2
     - ``COMMAND``
     - W
     - write 1 to act: ``[0]`` soft_reset, ``[1]`` bist_start, ``[2]``
       clear_counters; reads 0
   * - 3
     - ``STATUS``
     - R
     - ``[0]`` running, ``[1]`` firing active (from a header received
       during a run until the lanes have finished that firing, whether it is
       accepted or dropped), ``[2]`` drain busy, ``[3]``
       bist_busy, ``[4]`` bist_done, ``[5]`` bist_refused, ``[6]`` cal_clearing
   * - 4
     - ``BIST_RESULT``
     - R
     - ``[10:0]`` fail flag per macro: 0 to 7 banks 0 to 7, 8 sequence table,
       9 correction table, 10 accumulator memory
   * - 5
     - ``FIRING_COUNT``
     - R
     - ``[15:0]``
   * - 6
     - ``DROP_COUNT``
     - R
     - ``[15:0]``
   * - 7
     - ``OVERRUN_COUNT``
     - R
     - ``[15:0]``
   * - 8
     - ``APERTURE_COUNT``
     - R
     - ``[15:0]`` apertures whose first slot has been sent
   * - 9
     - ``CAL_CONFIG``
     - RW
     - ``[2:0]`` shift ``N`` (values above 5 act as 5 and read back as
       written), ``[15:8]`` gain step, ``[31:16]`` deadzone
   * - 10
     - ``CAL_TARGET``
     - RW
     - ``[31:0]`` energy target
   * - 11
     - ``SEQ_POINTER``
     - R
     - ``[5:0]`` entry whose header is expected next; 0 at a run start and
       kept when the run ends

``STATUS.drain busy`` is high from an aperture's close until its last slot has
left. ``CTRL`` and ``CAL_*`` reset to 0.

Table access
~~~~~~~~~~~~

The sequence and correction tables are read and written over SPI at any time
outside memory BIST. Their contents are undefined after power-up and must be
loaded before a run. The accumulator memory is read only. The 6-bit index
covers all 64 entries, so no table index is out of range.

Memory BIST
-----------

``COMMAND.bist_start`` runs a March C- test on all 11 memories. It is accepted
only while ``CTRL.run`` is clear, the datapath is idle as for a run start (a
firing that is being ignored does not count) and calibration is not updating or
clearing. Otherwise it is refused,
``STATUS.bist_refused`` is set and nothing else changes. An accepted start
clears ``bist_refused``, ``bist_done`` and ``BIST_RESULT`` and sets
``bist_busy``.

The memories are tested in five groups: banks 0 and 1, 2 and 3, 4 and 5, 6 and
7, then the three tables. At the end ``bist_busy`` clears, ``bist_done`` is set
and ``BIST_RESULT`` holds a 1 for each memory that failed. A BIST run takes at
most 25,000 ``clk`` cycles.

During BIST, table writes over SPI are ignored, and reads of the tables and of
the accumulator memory return 0. Registers stay accessible, and a soft reset
written during BIST is ignored.

``bist_busy`` rises at the rising edge of ``clk`` after the one at which the
accepted start takes effect, and clears at the 21,136th rising edge of ``clk``
after the edge at which it rose. While it is set, ``CTRL.run`` is held clear: a
``CTRL`` write that takes effect at any rising edge of ``clk`` at which
``bist_busy`` is still set, the edge at which it clears included, leaves
``run`` clear, so ``CTRL`` reads back ``run`` = 0, and no run starts when BIST
ends. ``cal_en`` is written by the same write as usual, and a write that clears
``run`` acts as before. A run is requested by setting ``CTRL.run`` again once
``STATUS.bist_done`` is set, after the tables have been reloaded. No status flag
records the refused write: reading ``CTRL`` back shows it.
A ``COMMAND`` write that sets both ``soft_reset`` and ``bist_start`` acts as
two writes of one bit each, both judged on the state before the write. With the
datapath idle and BIST not running, both act, and BIST runs to the end as after
a start alone. During BIST the soft reset is ignored and the start is refused.
During a drain the soft reset abandons the aperture and the start is refused.
Calibration is held off during BIST, and with ``cal_en`` set it clears the
accumulator again when BIST ends. BIST leaves every memory holding
zeros, so the tables must be reloaded afterwards.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` low
     - every register of every domain, ``cath_sel`` to 0
     - contents of the tables and the accumulator memory
   * - ``COMMAND.soft_reset``
     - pointer, lanes, aperture state, ADC FIFO, output stage, calibration
       sequencer; any aperture in flight is abandoned
     - registers, counters, tables, accumulator memory, ``cath_sel``
   * - ``adc_clk`` stopped
     - nothing (the ADC side waits)
     -
   * - ``spi_cs_n`` high
     - the SPI shift register and bit counter
     - the last complete command and write data

``rst_n`` asserts asynchronously. Each clock domain leaves reset on its own
clock, so a domain whose clock is stopped stays in reset. While the core is in
reset the output port sends no valid slot and the SPI port writes nothing.
A write is lost if ``rst_n`` falls between the first edge of its transaction
and the moment the write takes effect. An ``rst_n`` that falls during a table
write or a calibration update leaves each entry whole, old or new, and the
firing's other element may be left without its update. The ADC port accepts no firing until
the core and ADC sides have both left reset. A marker may come from 1 us after
``rst_n`` rises, with ``adc_clk`` running.

A domain leaves reset at the second rising edge of its own clock after its
reset is released, and a register clocked on the rising edge first changes at
the third. After ``rst_n`` rises this is the third rising edge of ``clk`` for
the core and the datapath, and the third rising edge of ``adc_clk`` for the
ADC side. ``out_clk`` is low while the core is in reset. When ``rst_n`` rises
clear of a rising edge of ``clk``, ``out_clk`` first rises at the falling edge
of ``clk`` that follows the second rising edge, half a cycle before the core's
registers first change.

A soft reset takes effect at a rising edge of ``clk`` within 8 ``clk`` cycles
after the 88th edge of its write. At that edge the output port drops
``out_valid``, ``out_aperture`` and ``out_data``. The reset of the datapath,
the ADC side and the output stage is held for four ``clk`` cycles, so the
datapath leaves reset at the sixth rising edge of ``clk`` after the one at
which the soft reset took effect and first changes at the seventh. A run
requested by ``CTRL.run`` starts again at entry 0 once the datapath is idle,
which after a soft reset is at that seventh edge, and entry 0's select code
appears on ``cath_sel`` at the eleventh. A firing already in progress at the
ADC port when the reset ends is ignored up to the next marker. A marker that
arrives while the reset is held is lost, its firing is ignored in the same
way, and ``cath_sel`` keeps its value.

A soft reset abandons a calibration update in progress. Each accumulator and
correction entry then holds a whole word, either the old one or the updated
one, and the firing's other element may be left without its update. With
``cal_en`` set the accumulator is not cleared again after a soft reset, and
accumulation goes on from the kept sums. A soft reset also stops an
accumulator clear, which can only happen just after BIST, while the memory
already holds zeros.

The first SPI transaction may start 100 ns after ``rst_n`` rises. A register
write or read in the first transaction after ``rst_n`` or after a soft reset
behaves as any other.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write to the sequence table and the sequencer's prefetch of that
       entry
     - the prefetch reads the value before or after the write, whole; the
       select and the header check of that entry both use the copy read
   * - SPI write to the correction table during a firing
     - applied in a cycle without a lane read or calibration update; lanes
       keep their latched word until the end of the firing
   * - SPI write and calibration update of one correction entry
     - the SPI value stands, or the step starts from it if the SPI write lands
       before the step reads the word
   * - SPI read of a table and a lane or calibration access
     - the SPI read waits a few cycles; the value is whole, from before or
       after the other access
   * - lane write and drain read on one bank in one cycle
     - the write goes first; the read waits one cycle, and the output slots
       stay consecutive
   * - two lane writes in one cycle
     - always on two different banks
   * - firing whose aperture half is still draining
     - the firing is dropped and counted in ``OVERRUN_COUNT``
   * - ``bist_start`` during traffic, drain or calibration update
     - refused, ``STATUS.bist_refused`` set
   * - ``CTRL.run`` set during BIST
     - refused: ``run`` stays clear and reads back 0, no run starts when BIST
       ends, ``cal_en`` is written
   * - ``CTRL.run`` set while draining
     - the run starts once the datapath is idle
   * - ``CTRL.run`` cleared during a firing
     - the firing is stored, then the aperture closes and drains
   * - soft reset during traffic or drain
     - the firing and any aperture not yet sent are abandoned; the output
       port drops ``out_valid`` at once
   * - ``rst_n`` during traffic
     - everything stops at once; outputs go low
   * - marker during a firing
     - ignored, its word is taken as a sample
   * - ``COMMAND.clear_counters`` and a counted event in one cycle
     - the counter is cleared and the event is not counted
   * - ``COMMAND.clear_counters`` with ``soft_reset`` or ``bist_start``, or
       during BIST
     - the counters are cleared, and the other bits act as they would without
       it
   * - write to ``CAL_CONFIG`` or ``CAL_TARGET`` during a calibration update
     - the update may use the old or the new value of each field; write
       them with calibration idle

Test mode
---------

With ``test_mode`` high every register is clocked by ``clk``. ``scan_enable``
shifts eight scan chains from ``adc_data_a[i]`` to ``out_data[i]``
(``i`` = 0 to 7). The chain lengths and order are those of the layout and are
written by the flow.

In test mode the domain resets follow ``rst_n`` directly. While ``rst_n`` is
low every register is therefore held in reset and every output, ``out_data``
included, is low whatever ``scan_enable`` and the scan inputs do.

Release history
---------------

Release 1.1 added the refusal of a ``CTRL`` write that sets ``run`` while
``bist_busy`` is set (Memory BIST). In release 1.0 such a run started as soon
as BIST ended, on the zeroed tables that BIST leaves. The register map is
unchanged, since reading ``CTRL`` back shows the refusal. Release 1.2 keeps
release 1.1's function and register map.

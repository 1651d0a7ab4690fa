Back-to-back firings and table writes under rst_n
=================================================

Two defects of the RTL, present since release 1.0, and their mends (commit
f25d5f9 with the bench of f70cbd8 and the table pins simulation of 1dd015b).

Header right after the last sample
----------------------------------

A word reaches the core at the ``adc_clk`` edge after the one that samples it,
so an ADC whose clock stops after a firing's last sample can deliver that
sample and the next header one or two ADC cycles apart. The sequencer loaded
each firing's state at the next header while the previous firing's last
samples were still in its 7-stage sample delay and the lanes, about 18 ``clk``
cycles in all:

- ``depth_count`` was cleared by ``fire_start``, so the last samples of the
  previous firing took depths 0, 1 and so on, and every sample of the new
  firing came late;
- ``close_after_firing`` and ``firing_active`` were set by the new header and
  cleared by the previous firing's ``lane_done``, which closed the aperture on
  the wrong firing (early between slots 2 and 3, never between slot 3 and the
  next slot 0);
- each lane loaded accept, half and pair at ``fire_start`` and gain, delay and
  taps at ``correction_valid``, so the previous firing's last words were
  corrected with the new word and written to the new firing's pair.

The mend carries a first-sample flag down the sample delay, gives each lane
stage its own copy of the firing's fields and correction word as the first
sample reaches it, and keeps each firing's close decision and status in a
two-entry queue until its ``lane_done``. The writer moves to the other
aperture half at the closing slot's header.

A scratch copy of the bench with the ADC period, idle gap and clock pause as
settings (12 firings, 3 apertures, not committed) counted slot words that
disagreed with the case:

.. list-table::
   :header-rows: 1

   * - ``adc_clk``
     - Idle cycles between firings
     - Pause after each last sample
     - RTL of bbe18dd
     - RTL of f25d5f9
   * - 25 MHz
     - 0
     - none
     - 22,399
     - 0
   * - 25 MHz
     - 1
     - none
     - 96
     - 0
   * - 25 MHz
     - 3
     - none
     - 0
     - 0
   * - 100 MHz
     - 0
     - 30 us
     - 22,396
     - 0
   * - 100 MHz
     - 5
     - 30 us
     - 90
     - 0
   * - 100 MHz
     - 11
     - 30 us
     - 94
     - 0

The committed test ``firing_gap`` (after ``reset_clocks`` in one bench run)
takes the headers of a 100 MHz ADC on the first, second or third edge after a
restart, at the slot 2 to 3 and slot 3 to slot 0 boundaries, and a 25 MHz ADC
with no idle cycle, and checks every slot word and the drain time. On the RTL
of bbe18dd the run failed (``BENCH FAIL (24384 errors)``, first ``aperture 0
starts before the last sample of its closing firing 3 reached the core``); on
f25d5f9 it passes.

rst_n during a table write
--------------------------

The 64x64 table wrappers cleared their enable, address and data registers
from the domain reset, which falls at any point of the ``clk`` cycle while the
macro samples its pins on the free-running clock. Inside the macro's setup and
hold window that can write a word that is neither old nor new. The enables now
take the domain reset as a synchronous clear, the address and data registers
have none, and the registers upstream that select or form a table write's
address and data (the SPI requests and held words, the sequencer's prefetch
flag and ``fire_start``, calibration's arbitration state, elements, totals and
stepped word) no longer clear in mid-cycle.

The behavioural macro model samples its pins only at the clock edge, so no
simulation shows the corrupt word itself. ``scripts/table_pins_sim.sh`` binds
a check to the three table macros that their inputs change only at rising
``clk`` edges, and runs the bench's three runs with a chip reset, among them
``reset_in_write`` (rst_n falling mid-cycle at 24 points of an SPI write to
each table and at 21 points of a calibration update, with every table and
accumulator entry read back):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - bbe18dd
     - ``TABLE PINS FAIL``; each run stops at the sequence table's first
       mid-cycle change (``reset_rst_n``: 146,921.3 ns, 6.343 ns after the
       clock rise)
   * - f25d5f9
     - ``TABLE PINS PASS``, 3 runs, 4 min 24 s with the build

``reset_in_write`` alone passes on both, since the model cannot show the
corruption.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on commit e0f1eab:
lock, design, bench (17 of 17), coverage and mutants passed. The draw changed
with the RTL. Its six survivors are listed in signoff/pending, one of them new
(``mutant-0``, the SPI accumulator read's pending flag cleared in every cycle,
which repeats the read with the same answer). The clock-gate proofs of
sequencer, correction_lane, calibration and spi_regs stand for bbe18dd, the
revision they were written for; the mended units' gates are simulated, not
proved.

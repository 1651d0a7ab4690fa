Mutant runs on the first testbench
==================================

``signoff run signoff/pteropod_fes.toml --only coverage,mutants`` on the
first complete RTL and testbench (commit 252bef3) caught 23 of 30 mutants in
the whole draw, against 26 needed, and 18 of 20 in control logic:

.. code-block:: text

   all fail 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Coverage passed at the same time. The run took 3 minutes on this machine.

Survivors and the tests that followed
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 3
     - scan output mux data input stuck at 1
     - caught: the ``reset_rst_n`` run now raises ``test_mode`` with
       ``rst_n`` low and expects every output at 0
   * - 29
     - BIST acceptance ignores a run that is requested but not yet running
     - caught: the ``run_stop`` run requests a run during an ignored firing
       and expects a BIST start to be refused
   * - 97 (control)
     - correction fetch for a dropped firing
     - caught: the ``overrun`` case now calibrates, so a dropped firing that
       reached the correction table shows in the data
   * - 5
     - half 0 reported busy while an aperture of half 1 waits
     - survives: it differs only in the one cycle in which half 0's last read
       ends before half 1 starts, and no header can fall in that cycle under
       the specification's firing spacing
   * - 10
     - SPI command toggle inverted
     - survives: it adds one command event with an all-zero command a few
       cycles after reset, which writes nothing and precedes the first
       allowed transaction
   * - 11
     - bank 2 read enable stuck at 1
     - survives: it turns writes into write-throughs, whose data no slot
       takes, since every slot uses its own read's data
   * - 13
     - datapath reset synchronizer's first stage never reset
     - survives: the datapath leaves reset one cycle earlier, which no pin
       shows
   * - 22
     - first-slot flag of formatter FIFO entry 11 stuck at 1
     - survives: apertures are always 8,192 slots, so an aperture's first
       slot always lands in the same FIFO entry and entry 11's flag is never
       read
   * - 104 (control)
     - ``drain_pending`` stuck at 0
     - survives: it opens a window of about 17 cycles between an aperture's
       close and its first slot reaching the formatter, too short to hit
       with an SPI transaction of 4.4 us

After the new tests (commit 8955eda) the score is 25 of 30 in the whole draw
and 19 of 20 in control logic, with coverage at 99.0% of lines and 97.3% of
branches. The five survivors of the whole draw change nothing visible at the
pins under the specification's rules, so the check stays open in
signoff/pending. Mutant 22 shows that the formatter keeps a first-slot flag
for every FIFO entry where one would do. This is listed as a weakness of the
RTL and was not changed for the sake of the score.

The whole sign-off run of runs/signoff_whole_base.rst drew the same changes
and left the same survivors; it numbers the SPI command toggle 9.

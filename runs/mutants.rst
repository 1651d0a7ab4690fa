Mutant runs
===========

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

Second round: reset release and register read timing
-----------------------------------------------------

The requirements ask for a test of each reset alone and of an access in the
first cycle after each reset ends. The specification (Interface, Resets) now
gives the edge at which each domain leaves reset, and for a soft reset the edge
at which it takes effect, the edge at which a requested run starts again and
the edge at which entry 0's select code appears. It also bounds the moment at
which a register read takes its value (Interface, SPI: within 6 ``clk`` cycles
after the 16th edge). Both statements describe what the RTL already does. The
RTL, the mutant draw and the list of runs are unchanged, and the new checks are
in two existing runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Mutant caught
   * - ``reset_soft``
     - Sequence entry 0 is given another select code during a drain, and a
       soft reset follows. The edge at which the reset took effect is the one
       at which ``out_valid`` falls, and entry 0's new code must appear on
       ``cath_sel`` at exactly the eleventh rising ``clk`` edge after it, with
       ``cath_sel`` unchanged before.
     - 13: the datapath's reset synchronizer keeps its first stage set, so the
       datapath leaves a soft reset one cycle early and the code appears at
       the tenth edge
   * - ``reset_soft``
     - A ``STATUS`` read whose 16th edge comes 30 ``clk`` cycles before the
       last slot of an aperture is sampled must show the drain busy.
     - 9: the inverted command toggle changes at every ``spi_sck`` edge but the
       16th, so the core takes the command at the 17th edge and reads the
       register again after each edge up to the 23rd, by which time the drain
       has ended
   * - ``reset_rst_n``, ``spi_reset``
     - ``rst_n`` is released at a falling ``clk`` edge, and ``out_clk`` must
       first rise at the falling edge after the second rising edge.
     - none in this draw; it holds the core's release to the cycle

Mutant 13 cannot show after ``rst_n``, because that reset also clears
``CTRL``. The datapath then does nothing in its first cycle, and no run can
start before the first SPI transaction. A soft reset keeps ``CTRL.run``, and the restarted run
shows the datapath's first cycle on ``cath_sel``.

``signoff run signoff/pteropod_fes.toml --only mutants`` on commit 082c78e with
these testbench and specification changes:

.. code-block:: text

   pass all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   fail pending/* nothing fails under the pending row pteropod_fes:mutants: remove the row

The run took 8 minutes on three cores. Both bars are now met. The check
still fails on its pending row, which has to be removed from signoff/pending. ``--only bench`` passed its 16 items and
``--only coverage`` its 3 items, with lines and branches as before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (082c78e)
     - After
   * - Mutants caught, whole draw
     - 25 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - 99.038%
     - 99.038%
   * - Branch coverage
     - 97.349%
     - 97.349%

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 5
     - ``!queue_half[0]`` stuck at 1 in ``half_busy[0]``
     - Half 0 reads busy only in the one cycle in which an aperture of half
       1 leaves the drain queue with no read in progress. Only a header of a
       half 0 firing that reaches the sequencer in exactly that cycle is
       dropped because of it. The header crosses into ``clk`` through the ADC
       FIFO's Gray pointer synchronizer, so its cycle is uncertain by one, and
       a boundary that the specification can state with that uncertainty
       admits both the design and the mutant.
   * - 11
     - bank 2 read enable stuck at 1
     - Every write to bank 2 becomes a write-through. The written word passes
       through the bank's output register in the cycle that belongs to the
       write itself, and no slot selects the bank in that cycle, because a
       read never shares a cycle with a write on its own bank.
   * - 22
     - first-slot flag of formatter FIFO entry 11 stuck at 1
     - The flag is read only while no aperture is being sent, and then the
       read pointer is always at entry 0, because the FIFO has 16 entries, an
       aperture is 8,192 slots and both pointers are cleared together.
   * - 104 (control)
     - ``drain_pending`` stuck at 0
     - as in the first round

The ``out_clk`` check catches no mutant of this draw, so it was run once on a
copy of the RTL whose reset synchronizers keep their first stage set (outside
the repository). ``reset_rst_n`` then fails with
``out_clk first rises 8.333 ns after rst_n, expected 16.666`` at both of its
resets, and ``reset_soft`` fails on the restart edge as mutant 13 does.

Not run in this round: gate-level simulation of the new checks (sign-off
``gatesim``), which the next whole sign-off run covers. The statements of the
ADC side's release after ``rst_n`` and after a soft reset are not checked by a
test, since no firing can be taken in the ADC side's first cycle under the
specification's rule that the first marker comes at least 1 us after a run
starts.

Slew of signal nets after routing
=================================

The whole run of commit 8487d8d (runs/kit_rules.rst) ended in ``SIGNOFF FAIL
pteropod_fes (not signed off): 28 passed; failed: electrical``. Its slew items,
by the run's report, were the same in every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins over
     - Worst
   * - slow
     - 12
     - ``place7653/A`` 3.283 ns and its driver ``_35854_/Y`` 3.279 ns, at most
       2.507 ns; ``A_BIST_ADDR[4]`` of banks 0, 2 and 4 0.961, 0.960 and
       0.775 ns, ``A_BIST_ADDR[7]`` of the same banks 0.775, 0.774 and 0.619 ns,
       at most 0.595 ns; the accumulator's ``write_data_q[41]`` and ``[44]``
       inputs and their drivers ``_32850_/Y`` and ``_32840_/Y``, 2.644 to
       2.516 ns
   * - typical
     - 4
     - ``A_BIST_ADDR[4]`` of banks 0 and 2, 0.665 ns, at most 0.476 ns
   * - fast
     - 4
     - ``A_BIST_ADDR[4]`` of banks 0 and 2, 0.496 ns, at most 0.38 ns

Cause
-----

The flow repairs slew before detailed routing only, on estimated wires with
its 30% margin. The ECO rounds read hold, setup, antennas, capacitance, clock
slew and the reset trees' slew, so nothing read the routed slew of a signal
net. The nets over were long and weakly driven: a ``sg13g2_nand4_1`` in the
channel between banks 6 and 4 driving 404 um across bank 6 (185 fF in
sign-off's extraction), two ``sg13g2_buf_4`` driving a BIST address bit to
three banks (368 and 292 fF), and three ``sg13g2_nor2_1`` driving about 200 fF
each into the accumulator's write register. The layout of 9602bed had no
such net by chance; the core ring's move moved the placement.

The reading
-----------

``flow/eco_slew.tcl`` reads, in every session of the ECO query, every pin of
every signal net against its limit: the pin's ``max_transition`` in the
Liberty files of the session's corner, a bus's for its bits (the memories
give their inputs 0.5952 ns at the slow corner as a bus attribute), and the
library's ``default_max_transition`` otherwise (2.5074 ns for the standard
cells). The timer gives no pin's limit to Tcl, so the limits are read from the
Liberty text; the session then reads the timer's own ``report_check_types
-max_slew -violators`` and stops if it lists a pin on a net that the reading
did not find. The board side of the pads is left out, as sign-off leaves it
out (``[[timing.macro_pin]]``). A net with a pin over 85% of its limit
(``ECO_SLEW_MARGIN``) is a finding.

The query had sessions at the slow and fast corners only; it now also
extracts at the typical corner and reads slew there in a session of the
functional mode. The query's extraction factors (1.12 at the slow corner,
0.88 at the fast, 1.0 at the typical) gave, on the final database of
8487d8d, the slews that sign-off read to 1 ps: ``A_BIST_ADDR[4]`` of bank 0
0.960779, 0.664891 and 0.495698 ns against sign-off's 0.960778, 0.6649 and
0.4957 ns, and ``place7653/A`` 3.283291 against 3.283292 ns.

The edits (``flow/eco_list.tcl``), from the findings of every mode and corner:

- a driver over 85% of its own limit takes a ``sg13g2_buf_8`` at its pin
  that takes all its loads (``eco::buffer_driver_all``);
- otherwise the wire is the cause: a memory pin over takes a
  ``sg13g2_buf_4`` beside it, which the long wire then feeds against a
  standard cell's 2.507 ns; other loads over take a ``sg13g2_buf_8`` halfway
  from the driver to their middle;
- a load that takes a delay cell for hold or an antenna, and a driver that
  takes a buffer for capacitance, take no further buffer;
- a net that is not free (a clock, a dont_touch reset tree net, a port) is
  listed as open. The sessions with the list applied read slew again, by
  estimate, and list what is still over as open.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the reading alone on the final database of 8487d8d with the query's
       extraction, each corner
     - slow: 6 nets over 85% (the five of sign-off's items and
       ``write_data_q[42]`` at 2.339 ns, 93%); typical and fast: the two BIST
       address nets; 8 s a session
   * - the same at the slow corner with a margin of 1.5
     - stopped: ``the timer reports place7653/A at 3.283291 ns over 2.507400
       ns, which the scan here missed``
   * - ``make eco-slew-test`` on the placed database of 8487d8d
     - good: 32,970 nets, 114,585 pins read, 3 nets over 85%, the 27 pad
       pins in the timer's report left out as they face the board; the
       memories' limits lowered to 0.02 ns: 986 nets found, ``A_BIST_ADDR[4]``
       of bank 0 among them; a margin of 1000: stopped, as it must
   * - the query of commit eab7bbf on the final database of 8487d8d
     - 11 edits: the ten slew buffers of the six nets and one hold delay cell;
       the forecast with the list applied read no net over 85% at any corner,
       and setup +0.434 ns at the slow corner (+0.366 as routed), 2 min 23 s
   * - one ECO round of commit eab7bbf on that database (``make eco
       FLOW_VARIANT=chip_eco ECO_ROUNDS=1`` in a scratch clone)
     - 11 cells added, 389 nets routed again, no marker, 26 min
   * - ``signoff run --only electrical,slack`` on that round's database
     - ``electrical`` 37 of 37 passed, no pin over its slew limit at any
       corner or mode; ``slack`` 84 of 84, setup +0.437 ns, hold +0.036 ns

CI runs ``make eco-slew-test`` on its own placed database.

Whole run of commit eab7bbf
---------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 8"`` of commit eab7bbf in
a clean clone with an empty build folder took 3 h 37 min, beside CI on 4
threads and the ECO round above for its first 40 minutes. The flow's inputs up
to the route stage are those of 8487d8d, and the routed database came out the
same: the first ECO query read the same six nets as on 8487d8d's final
database, with slightly different figures (``A_BIST_ADDR[4]`` of bank 0 0.965
ns, ``place7653/A`` 3.283 ns), and three more that the capacitance edits of
the same list already took (``bank_address`` bits of banks 0, 1 and 3, up to
3.711 ns at their loads, whose drivers each take a ``sg13g2_buf_4`` at the pin).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO round 1 query
     - slow: 9 nets with a pin over 85%, typical 3, fast 2; 363 edits, of
       them 10 slew buffers, 5 capacitance buffers and 1,531 tie cells taken
       out; with the list applied no net over 85% at any corner
   * - ECO round 2 query
     - no net over 85% at any corner or mode; 3 hold delay cells; forecast
       setup +0.430 ns slow, hold +0.042 ns fast
   * - sign-off
     - ``SIGNOFF PASS pteropod_fes: 29 passed; not applicable: lock, frozen,
       rebuilt, levels, record``; ``electrical`` 37 of 37 (no slew, capacitance
       or fanout item over at any corner or mode), ``goals`` 6 of 6, ``drc`` 3
       of 3, ``lvs`` 25 of 25, ``slack`` 84 of 84
   * - figures
     - power 79.51 mW, standard cells 659,168 um2, setup +0.438 ns, hold
       +0.038 ns, wire 2.62 m; ``--record`` wrote runs/signoff.csv
   * - the project's steps after it
     - BIST power 45.80 mW; four-state simulation, scan shift (8 chains of
       633 to 634 registers), spare cells, decap, utilization (57.5% final),
       views and their checks, clock tree at both corners (``clk`` skew 0.554
       ns slow, limit 0.6) all PASS; ``make check-kit-rules`` on the sealed
       GDS ``KIT RULES PASS: no marker``; ``make check-delay-cells`` OPEN,
       1,403 at the bank and table inputs (992 and 411), the listed miss
   * - ``make check-reset-slew`` by hand on the final database with the
       views' slow SPEF
     - PASS, 0.332 ns at a reset pin, 0.371 ns over every load

Sign-off's ``drc`` noted 889 markers inside the kit's pad cells, where a bond
pad meets its I/O cell (``Pad.fR_M2`` to ``Pad.fR_TM2``), as not counted; these
are the markers of the README's Known issues.

What the reading leaves to sign-off: the last ECO round's own routes are read
only by estimate, in the query's sessions with its list applied; the
typical-corner session reads the functional mode alone, since the modes
differ only by case analysis and sign-off's slew items were alike in all four
on 8487d8d; and the limits come from the reading's own parse of the Liberty
text, checked against the timer's list of pins over their limit, not against
each pin's limit.

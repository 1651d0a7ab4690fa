First ECO on a routed database
==============================

``make eco`` (``flow/eco.tcl``, ``flow/eco.mk``) on variant ``eco_dev``, a
copy of the first routed database ``be`` (runs/first_signoff.rst), on 4
threads, output in ``eco_dev_eco``. The script ran in an earlier form than
the committed one: its setup and hold margins were then 0.05 ns, there was
one per-net repair pass, and the antenna margin differed. The committed form
has run only up to routing on the same database (estimated +0.173 ns setup
and -0.098 ns hold at the slow corner, 300 cells added).

What the stage does: extracted parasitics at both corners from a session of
its own; ``repair_design`` with 20% margins and a repair of each long net
that it leaves (nets detoured round the SRAMs, such as ``bank_address``,
0.32 pF over 0.5 mm); ``repair_timing`` for setup and hold; placement of new
and resized cells only, the others locked; decap back into the gaps; the
changed nets' wires rebuilt by incremental global and detailed routing;
antenna rounds as after the first routing; fill. Hold to ``clk_div2`` and
every check to ``out_clk`` are left out of its session, whose two corners
misstate those clocks' latency.

Figures from ``signoff run --only slack,electrical`` before and after:

.. list-table::
   :header-rows: 1

   * - 
     - ``be``
     - ``eco_dev_eco``
   * - setup, func, slow
     - -2.339 ns
     - -0.195 ns (``energy_total[31]``, 2 endpoints)
   * - hold, shift and capture, slow
     - -1.271 ns
     - -0.280 ns (9 endpoints)
   * - hold, typical and fast
     - -0.564 and -0.154 ns
     - +0.069 and +0.017 ns
   * - pins over the slew limit, slow, typical, fast
     - 176, 20, 11
     - 0, 0, 0
   * - pins over 300 fF, slow, typical, fast
     - 38, 14, 6
     - 2, 1, 0
   * - ``out_clk`` output setup, shift, slow
     - -0.017 ns
     - -0.009 ns

Detailed routing ended with no violation, and the antenna repair went from
20 nets to 2 and to none in two rounds. The ECO added 191 cells, resized 69
and rerouted 1,115 nets. It took 181 minutes on a loaded machine: repair 8,
the main detailed route 51, the two antenna rounds 43 and 50, the final
report 10.5. DRC, LVS and the antenna check of sign-off were not run on its
GDS.

Weaknesses: changed nets are timed from Steiner trees in the session, which
read the worst path 0.25 ns better than extraction did; the flow SDC gives
no hold constraint on ``clk`` to ``adc_data_b``, ``adc_frame`` and
``adc_data_a[11:8]``, so their shift-mode hold misses (-0.21 ns) are not
seen; the script relies on an override of ``design_is_routed``, on
``rsz::repair_net_cmd`` and on the text of DRT-1231; ``make gds`` and
``make views`` on the ECO variant would rebuild its routing from the flow's
rules, so the variant needs its own targets there.

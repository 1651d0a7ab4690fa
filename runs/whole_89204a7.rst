Whole run of chip at commit 89204a7
===================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean clone of commit
89204a7, 8 threads, from an empty build folder. The run stopped in its
first detailed route at the end of one session and went on in the next with
the same command from the same build folder; no file changed in between.
Its sign-off ran on the last ECO round, ``chip_eco``.

Result: ``SIGNOFF PASS``. The machine that held the clone and its build
folder was replaced before the run's ``runs/signoff.csv``, its
``report.json`` and its logs were copied out, so none of them is
committed. The figures below are the lines read from the run's log while it
ran; exact slack, power and IR figures of its ``report.json`` are not
recorded. The run's project steps after the sign-off command (clock-tree,
spare-cell, decap and utilization checks, four-state and scan simulation)
had not been read when the machine was replaced, except the BIST power
run's sign-off check (5 of 5). The signed-off record is therefore the
whole run of commit ae082bb (runs/whole_ae082bb.rst), which repeated this
one from an empty build folder with the same figures at every stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the flow's own lines)
   * - tree
     - fast hold session: 1,920 delay cells (bank inputs 1,584, scan heads
       87, formatter 54, reset 1, other 194); slow session 24 more; fast
       session again 1 more: 1,945 (bank inputs 1,584, scan heads 91,
       formatter 54, reset 1, other 215)
   * - global route
     - 42 delay cells by the per-pin hold step; 0 overflow
   * - first detailed route
     - 2,221 s, 0 violations
   * - antenna rounds
     - 30 nets after the first route, then 3, 4 and 1 after the three
       rounds (``MAX_REPAIR_ANTENNAS_ITER_DRT`` 3); 199 diodes; 5,249 s;
       the route-marker stop passed ("the last detailed route left no
       violations")
   * - ECO round 1 (``chip_eco1``)
     - query: hold 0.0298 ns (slow, shift and capture, 1 endpoint under the
       margin), setup 0.0808 ns (func and mbist, slow, 1 endpoint), 1
       antenna net; edits: 1 delay cell at ``u_adc_capture.a_q[5]``, 1
       diode, 1 resize (``buf_1`` to ``buf_2``); 601 nets rerouted, 3
       antenna nets then 0 after 1 round, no route marker
   * - ECO round 2 (``chip_eco``)
     - query found no edit: worst setup 0.1359 ns (func, slow), 0.1387 ns
       (shift); worst hold 0.0444 ns (fast), 0.0517 ns (slow)

Sign-off of ``chip_eco``
------------------------

.. code-block:: text

   SIGNOFF PASS pteropod_fes: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Item counts read from the log: ``slack`` 84 of 84, ``clocks`` 38 of 38,
``crossings`` 11 of 11, ``gatesim`` 24 of 24, ``antenna`` 1 of 1, ``ir`` 2
of 2, ``power`` 5 of 5, ``electrical`` 37 of 37; ``drc`` 4,639 s, ``lvs``
1,932 s, ``mutants`` 2,713 s.

Clock tree
----------

``scripts/check_clock_tree.tcl`` on the tree stage's database (estimated
clock wires) and on the routed database before the antenna rounds
(``5_2_route_unrepaired.odb``) with a slow-corner SPEF from
``flow/views.tcl``. The check on ``chip_eco`` was not read.

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``adc_clk`` skew
     - ``spi_sck`` skew
     - ``clk_div2`` skew
   * - tree stage (estimate)
     - 2.875 to 3.049
     - 0.174
     - 0.164
     - 0.010
     - 0.071
   * - routed, before the antenna rounds
     - 2.901 to 3.164
     - 0.263
     - 0.141
     - 0.024
     - 0.037

Against the run of 1ff3277 the strip branch took the latest routed ``clk``
sink from 3.516 to 3.164 ns and the skew from 0.605 to 0.263 ns; every
SRAM clock pin is inside the window.

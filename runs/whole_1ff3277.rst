Whole run of chip at commit 1ff3277
===================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean clone of commit
1ff3277, 8 threads, from an empty build folder. The run stopped in its
first detailed route at the end of one session and went on in the next with
the same command from the same build folder; no file changed in between
(the stage stamps kept synthesis to global route). Its sign-off ran on the
last ECO round, ``chip_eco``.

Result: ``SIGNOFF FAIL``, 28 checks passed, one failed (``crossings``),
and the project's clock-tree check failed (``clk`` skew 0.605 ns against
0.6, insertion 3.516 ns against 3.5). Both causes are fixed in later
commits (below); the run is not the signed-off one.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (the flow's own lines)
   * - tree
     - 1,949 delay cells (bank inputs 1,584, scan heads 96); slow hold
       session left -0.565 ns at ``u_lane_b.taps[2]/SCD`` (cause in
       runs/whole_chip.rst)
   * - global route
     - 120 delay cells by the stage's per-pin hold step (110, 9, 1
       endpoints), the scan head among them; 0 overflow
   * - first detailed route
     - 2,446 s, 0 violations
   * - antenna rounds
     - 41 nets (52 pins) after the first route; round 0: 143 gates, 2,203
       decap cells taken out; round 1: 2 nets; 0 after 2 rounds; 231
       diodes; 2,997 s
   * - ECO round 1 (``chip_eco1``)
     - query: hold -0.0597 ns at 4 capture registers of the ADC inputs in
       shift and capture at the slow corner, +0.0174 ns at the fast corner
       (5 to 8 endpoints under the 0.04 ns margin), setup 0.214 ns (func)
       and 0.153 ns (shift); 11 delay cells, 617 nets rerouted, 0
       violations, 1 antenna net repaired in 1 round
   * - ECO round 2 (``chip_eco``)
     - query found no edit (worst hold 0.0423 ns fast, 0.0909 ns slow;
       setup 0.216 ns); the database of round 1 taken as it is

Sign-off of ``chip_eco``
------------------------

.. code-block:: text

   FAIL  crossings    9 of 11 items passed, 176 s
           fail unlisted/func: 12 crossings with no [[crossing]] entry: adc_data_a[9] (asynchronous) to u_adc_capture.a_q[9] (adc_clk). ...
   PASS  slack        84 of 84 items passed, 526 s
   PASS  clocks       38 of 38 items passed, 1078 s
   PASS  lvs          25 of 25 items passed, 1769 s
   PASS  routing      6 of 6 items passed, 2046 s
   PASS  ir           2 of 2 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 4716 s
   SIGNOFF FAIL pteropod_fes (not signed off): 28 passed; failed: crossings; not applicable: lock, frozen, rebuilt, levels, record

``lock`` is not applicable outside the working checkout, where the locked
limits' folder is absent; ``record`` wrote its 20 figures. Figures from its
``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, slow corner
     - +0.216 ns (func, mbist), +0.153 ns (shift, capture)
   * - worst hold
     - +0.042 ns (fast corner, every mode), +0.091 ns (slow, shift and
       capture)
   * - power, IR drop
     - 104.5 mW, 0.91% (10.9 mV)
   * - router violations, DRC
     - 0, 0 (889 markers inside the kit's pad cells not counted)
   * - die, utilization
     - 2,594 um square, 6,728,836 um2; 58.0% final
   * - coverage, mutants
     - 99.0% lines, 97.6% branches; 27 of 30, 19 of 20 in control

The project's steps after it: BIST power 71.97 mW with 0.78% IR drop
(``scripts/power_bist.sh``), four-state simulation PASS, scan shift
simulation PASS, 8 chains of 613 or 614 registers, spare cells 186.3 um
(73 clusters), no decap gap of four sites or more, starting utilization
51.9%, and ``check_clock_tree`` FAIL:

.. code-block:: text

   check_clock_tree: FAIL clk: 4496 sinks, insertion 2.911 to 3.516 ns (limit 3.5), skew 0.605 ns (limit 0.6)
   check_clock_tree: PASS adc_clk: 246 sinks, insertion 1.485 to 1.629 ns (limit 3.5), skew 0.143 ns (limit 0.6)
   check_clock_tree: PASS spi_sck: 154 sinks, insertion 2.033 to 2.055 ns (limit 3.5), skew 0.022 ns (limit 0.6)
   check_clock_tree: PASS clk_div2: 20 sinks, insertion 0.672 to 0.701 ns (limit 3.5), skew 0.029 ns (limit 0.6)

Crossings
---------

Commit ff56797 bounded the scan heads' paths with ``set_max_delay 8.0
-from [get_ports {adc_data_a[*]}] -to $scan_data_pins``. Sign-off takes an
input with a bound from it for an asynchronous input, so the twelve
``adc_data_a`` bits became unlisted crossings into their capture registers.
``signoff run --early`` does not run this check, and the pilot of 3045394
had the earlier constraint. Commit 985419a sets the same bound from
``adc_clk``, the clock of the ports' input delay; on this run's database
``--only crossings,constrained,exceptions`` then passes (11 of 11, 33 of
33, 3 of 3). CI now runs the crossings check on the placed database
(``-D database=3_place``): it fails on this run's placement with the old
constraints and passes with the new.

Clock tree
----------

``scripts/check_clock_tree.tcl`` on the tree stage's database (estimated
clock wires on Metal5), on ``chip``'s routed database with a slow-corner
SPEF from ``flow/views.tcl``, and on ``chip_eco`` (``make checks``):

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``adc_clk`` skew
     - ``spi_sck`` skew
     - ``clk_div2`` skew
   * - tree stage (estimate)
     - 2.875 to 3.047
     - 0.172
     - 0.164
     - 0.011
     - 0.071
   * - routed, before the ECO
     - 2.911 to 3.516
     - 0.605
     - 0.143
     - 0.022
     - 0.029
   * - ``chip_eco``
     - 2.911 to 3.516
     - 0.605
     - 0.143
     - 0.022
     - 0.029

Every sink's arrival on the tree stage and on the routed database, compared
pin by pin: the 250 registers in the strip between the accumulator (the
upper table, 360 to 1,145 um across) and the correction table below it
arrived 0.46 to 0.48 ns later after routing, the rest about 0.04 ns later.
The strip's leaf buffers hang on ``clkbuf_6_0_0``, a level-6 branch
buffer that the tree builder put north of the accumulator at (882.7, 604.8)
um; its net was routed round the accumulator's east end, 1,319 um (1,035 um
on Metal5, 264 um on Metal4), since Metal4 and Metal5 do not cross the
macro, while the estimate took the straight way over it. Global routing's
own parasitics (the stage's database, ``estimate_parasitics
-global_routing``) show the same spread, 3.108 to 3.682 ns, so a tree is
judged there.

Commit 6a16316 gives the strip's sinks a branch of their own
(``flow/pre_cts.tcl``): a table standing above another makes a strip,
found from the macros, and its sinks get a root at the strip's open east
end. The earlier placement was kept from the run of 985419a for the trial
(its placement database is byte for byte that of this run).

Trial of the strip branch at global route
-----------------------------------------

The tree and global-route stages of commit 6a16316 on that placement
(4 threads): the tree stage made four branches (``tables``: 249 sinks,
root at (1164, 478) um) and 10 balancing buffers, with the branches' ``clk``
windows at 2.886 to 2.963 (channel N), 2.941 to 2.977 (channel S), 2.865 to
3.025 (south) and 2.862 to 3.005 ns (tables). Global routing had no
overflow and its hold step added 42 delay cells. Every ``clk`` register's
arrival at the slow corner with global routing's parasitics, from the
stage's database:

.. list-table::
   :header-rows: 1

   * - Tree
     - All 4,496 sinks (ns)
     - Skew (ns)
     - The strip's 250 (ns)
   * - run of 1ff3277
     - 3.108 to 3.682
     - 0.574
     - 3.247 to 3.682
   * - strip branch (6a16316)
     - 3.101 to 3.314
     - 0.213
     - 3.157 to 3.314

The global-route figures run 0.17 ns above extraction on the old tree
(3.682 against 3.516 at the latest sink), with about the same spread. The
next whole run starts from an empty build folder at the commit that
carries the strip branch.

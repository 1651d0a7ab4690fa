# clock tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take 8 sinks at most. A buffer
# every 150 um and clusters up to 100 um across gave the least skew at placement (0.25 ns, against
# 0.43 ns with 200 um and the tree builder's own clusters).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 150
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl

# The stage's own repair runs before the constraints are read against the built tree, so it is
# skipped and flow/cts.tcl repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

# Hold is repaired with one corner loaded at a time (flow/hold.tcl). Setup keeps margin for the
# estimate's error against extraction (a median of 12% a net with flow/layer_rc.tcl, more on nets
# that the detailed router detours).
export HOLD_SLACK_MARGIN = 0.1
# The functional memory inputs (A_DIN, A_ADDR, A_MEN, A_WEN, A_REN) take the 1st percentile of the
# estimate's error at those pins, -0.046 ns at the fast corner over the 769 under 0.3 ns, and
# 0.05 ns at least. At 0.1 ns the second delay cell on every A_DIN came back.
export MEMORY_HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.2

# global route
# The repair after global routing fixes slew and capacitance to 70% of their limits, for the same
# error and for the antenna diodes that come after it.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# 60 rip-up iterations rather than the flow's 30: on the tree stage's database of commit 9473a5a the
# first global route ended with an overflow of one Metal5 track in one gcell at (1152, 446), where the
# via stacks of the VSS strap at x 1152.7 take horizontal tracks beside the accumulator's south-east
# corner (3 in all); the 35th iteration cleared it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# The flow's own antenna repair at this stage is left out (an empty count skips it): it stops on the
# reset trees' dont_touch nets (ODB-0373 on a net of the clock control's reset tree, tree stage of
# commit 8d1f72c). flow/global_route.tcl repairs instead, with those nets released for it.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# detailed route
# Decap fills the rows before the router runs (flow/decap.tcl). Plain fill cells take whatever
# sites the antenna repair leaves after routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The flow's own antenna repair after routing is skipped: it cannot place diodes among the decap,
# so flow/antenna.tcl repairs instead.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/antenna.tcl
# Each repair round costs a detailed route of 30 to 45 minutes, and the nets that three rounds leave
# go to the ECO. The router ended 20 iterations on one violation at 40 on chip2.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export DETAILED_ROUTE_END_ITERATION = 64

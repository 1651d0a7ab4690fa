# Clock nets run on Metal4 and above, the layers that the tree was planned with. Over the banks
# that leaves Metal5 and TopMetal1, so the branches to channels N and S cross the banks there.
set_routing_layers -clock Metal4-TopMetal1

# The stage's own repair would take hold with both corners loaded, where the divided and forwarded
# clocks' fast-corner latency is the slow corner's: on base it added 553 delay cells that sign-off
# did not call for. Its hold margin is set out of reach, so that it repairs slew, capacitance and
# setup only, and flow/global_route.tcl delays the endpoints that remain with the flow's margin.
set ::flow_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) -100

# no stage ahead of the clock tree reads these, so their digests leave them out

# clock tree
export PRE_CTS_TCL            = flow/pre_cts.tcl
export SCAN_CHAIN_FILE        = $(WORK_HOME)/scan_chains.txt
export CLOCK_GATE_GROUP       = 32
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl
export FLOW_SDC_FILE          = constraints/flow.sdc
export HOLD_SLACK_MARGIN      = 5

# routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = flow/grt_layers.tcl

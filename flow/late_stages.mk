# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. The tree is estimated on
# Metal4, where global routing puts its trunk, and timing is repaired only
# after the SDC is read again with propagated clocks.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
# Clock gates and SRAM clock pins form the tree's macro branch. Small,
# tight clusters there and long trunk segments took the trial tree from 3.25
# to 2.58 ns of insertion with 0.49 ns of skew. The tree gets no wide-spacing
# rule, which global routing dropped anyway on hundreds of leaf nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -macro_clustering_size 4 -macro_clustering_max_diameter 40 \
	-apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# ROUTING
# The main global route may end with congestion, so that its report and
# guides are written, but the stage still fails when the incremental route
# that follows finds any overflow. Repair at global routing stays off: every
# attempt at it so far (runs grt-repair1 to grt-repair6) either stopped or
# left the incremental route congested, and on that congestion the antenna
# repair did not finish in 50 minutes. The routed design is repaired after
# detailed routing instead (make eco), once that stage routes cleanly.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_diodes.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 30
# Decap cells are left out of the fill: placed after routing, the kit's
# decaps can break Metal1 spacing beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# REPAIR ON THE GLOBAL ROUTE
# Slew and capacitance are repaired on global-route parasitics,
# which see the detours around the SRAMs that the placement estimate misses
# (run route-pass2 routed without this repair, and sign-off found 7.9 ns of
# slew on the merger's long nets). The flow's own repair at this stage ends
# each round with an incremental route that stops at any overflow; in run
# grt-repair1 the round after hold repair stopped so (GRT-0232). Here the
# incremental routes may end with some congestion, which detailed routing
# resolves, and the overflow is reported.
proc grt_incremental_end {label} {
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
    estimate_parasitics -global_routing
}

# Each repair runs on the global-route estimate, and the incremental route
# starts after it, in the flow's own order.
# Slew, capacitance and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
grt_incremental_end repair_design

# Setup and hold are not repaired here. In run grt-repair5 hold repair at
# this stage filled the dense bins, legalization then moved cells by up to
# 250 um, the incremental route ended with overflow, and the antenna repair
# after it did not finish in 50 minutes. The clock gate enables, which
# repair_timing does not take as endpoints (flow/gate_repair.tcl), are
# sized, which moves no cell far.
set ::gate_repair_estimate global_routing
source [file join [file dirname [info script]] gate_repair.tcl]
global_route -start_incremental
detailed_placement
grt_incremental_end gate_repair

# ANTENNAS
# Five rounds, as the flow's own step would run them here
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# RESULT
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
utl::info FLW 946 "After global routing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations (fanout is not counted here: its count crashes this OpenROAD build on a hierarchical database)."

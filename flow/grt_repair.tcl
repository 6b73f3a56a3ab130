# GATE ENABLE REPAIR ON THE GLOBAL ROUTE
# The flow's repair at global routing leaves the clock gating checks alone
# (gate_repair.tcl), so the enables are sized once more on global-route
# parasitics, legalized, and their nets routed again incrementally.
global_route -start_incremental
set ::gate_repair_estimate global_routing
estimate_parasitics -global_routing
source [file join [file dirname [info script]] gate_repair.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_gate_repair.rpt

# RESULT
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
utl::info FLW 946 "After global routing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations (fanout is not counted here: its count crashes this OpenROAD build on a hierarchical database)."

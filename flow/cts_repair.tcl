# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with the tree in place, so that the port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# GATES THAT THE TREE BUILDER MOVED OR CLONED (clock_trunk.tcl)
clock_trunk::follow_moved_gates
clock_trunk::pull_gate_roots 20.0
# Moved cells leave the incremental estimate inconsistent (EST-0104 at the
# next insert_buffer), so it is made again in full.
estimate_parasitics -placement

# CLOCK FANOUT AND CLOCK PIN SLEW
# Sign-off's 150 ps at the typical corner is about 0.22 ns at the slow one.
# Routed clock nets carry about 24% more capacitance than their placement
# estimate (sign-off's extraction of run runC against the estimate on the
# same placement), and at 0.18 ns three registers on a 1,100 um leaf of
# lane 1 coder 11's word clock read 171 ps at typical once routed (run
# runC-eco). The estimate is held to 0.15 ns: on runC's tree that gives 3
# groups of 10 clock pins a buffer of their own and leaves report_clock_skew
# as it was.
source [file join [file dirname [info script]] clock_fanout.tcl]
clock_fanout_repair 8
estimate_parasitics -placement
clock_slew_repair 0.15 sg13g2_buf_8

# CLOCK BALANCE
# A buffer stage here takes about 0.13 ns at the slow corner.
estimate_parasitics -placement
if {[clock_trunk::balance_taps 0.13]} {
    estimate_parasitics -placement
}
for {set pass 0} {$pass < 3} {incr pass} {
    if {![clock_trunk::balance 0.13]} break
    estimate_parasitics -placement
}

# SLEW AND LOAD
# Nothing repairs slew or load on the routed wires, which run longer than the
# placement estimate, so both are repaired here with a fifth to spare.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

# TIMING REPAIR
estimate_parasitics -placement
set repair_start [clock seconds]
source [file join [file dirname [info script]] gate_repair.tcl]
repair_timing_helper
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -sequence sizeup,swap -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -repair_tns $::env(TNS_END_PERCENT) -verbose
}
detailed_placement
utl::info FLW 943 "Timing repair after the tree took [expr {[clock seconds] - $repair_start}] s."
utl::info FLW 944 "Placement violations [check_placement -verbose]."

# RESULT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

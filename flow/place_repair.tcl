# CLEAR ARCS
# The SDC enables the timing arcs through the registers' clear pins, which the
# SDC that the flow writes between stages cannot carry.
sta::set_preset_clr_arcs_enabled 1

# SETUP REPAIR
# repair_design leaves its fanout trees at sg13g2_buf_1, and the flow has no
# timing repair before the clock tree. Setup is repaired here on the placement
# estimate, with 0.1 ns to spare for legalization, and detailed placement
# legalizes the new and resized cells next.
estimate_parasitics -placement
set repair_start [clock seconds]
repair_timing -setup -setup_margin 0.1 -sequence unbuffer,sizeup,swap,buffer,clone \
    -repair_tns 100 -match_cell_footprint -verbose
# Chains of rebuffer cells are taken out and their drivers sized instead
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.1 -sequence sizeup,swap -repair_tns 100 -match_cell_footprint -verbose
}
utl::info FLW 940 "Setup repair took [expr {[clock seconds] - $repair_start}] s."

# RESULT
report_worst_slack -max -digits 3
report_tns -digits 3

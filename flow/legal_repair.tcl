# SETUP REPAIR ON LEGAL PLACEMENT
# Legalization moves cells by up to 140 um and costs the worst paths about
# 0.4 ns, so setup is repaired once more on the legal placement. Only sizing
# and pin swaps are allowed here, because new buffers land on occupied sites
# and legalizing them lost more than the repair gained.
estimate_parasitics -placement
set repair_start [clock seconds]
repair_timing -setup -setup_margin 0.1 -sequence sizeup,swap \
    -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
utl::info FLW 941 "Setup repair after legalization took [expr {[clock seconds] - $repair_start}] s."
utl::info FLW 942 "Placement violations [check_placement -verbose]."

# RESULT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# SUPPLIES
source [file join [file dirname [info script]] supply_check.tcl]

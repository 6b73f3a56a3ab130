# ANTENNA DIODES AT THE SRAMS
# Each SRAM input and each gate that an SRAM drives gets a diode beside it
# (flow/sram_diodes.tcl). They are placed after the stage's own antenna
# repair, whose legalization runs with the flow's one-site padding: placed
# before global routing, 1,311 of 2,250 pins lost their diode beyond reach
# there, up to 191 um away (run runAB's first attempt, runs/antenna.rst).
# Here the padding is taken off, so that only diodes that found no opening
# move, and global routing takes in their connections.
source [file join [file dirname [info script]] sram_diodes.tcl]
global_route -start_incremental
place_sram_diodes sram_diode
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
utl::info FLW 1007 "Placement violations after the SRAM diodes: [check_placement -verbose]."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sram_diodes.rpt
report_sram_diodes

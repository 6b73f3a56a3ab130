# GATE ENABLE REPAIR
# repair_timing does not take clock gating checks as endpoints, and the lane
# enable reaches the coder gates through fanout trees of sg13g2_buf_1. Cells
# on the failing enable paths are sized up one step at a time, worst path
# first, until the gating checks pass or nothing is left to size.
# ::gate_repair_estimate names the parasitics estimated again after each
# round: placement (the default) or global_routing, or none where a SPEF
# stays annotated. The caller legalizes the resized cells.
# The kit names each cell by function and drive, so the next drive of the
# same function is the next larger number on the same stem.
proc next_size {cell} {
    if {![regexp {^(sg13g2_.*_)(\d+)$} [get_name $cell] -> stem drive]} { return "" }
    set best ""
    set best_drive 0
    foreach other [get_lib_cells "*/${stem}*"] {
        if {![regexp {^(sg13g2_.*_)(\d+)$} [get_name $other] -> other_stem other_drive]} continue
        if {$other_stem ne $stem || $other_drive <= $drive || [dont_use $other]} continue
        if {$best eq "" || $other_drive < $best_drive} {
            set best $other
            set best_drive $other_drive
        }
    }
    return $best
}

proc dont_use {cell} {
    expr {[lsearch -exact $::env(DONT_USE_CELLS) [get_name $cell]] >= 0}
}

# Found by cell, because ORFS reads the database hierarchically, where a
# pattern over flat names matches nothing
if {![info exists ::gate_repair_estimate]} {
    set ::gate_repair_estimate placement
}
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
set sized 0
for {set round 0} {$round < 40} {incr round} {
    set ends [find_timing_paths -to $gate_pins -path_delay max -group_path_count 400 \
        -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} break
    set touched {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {![sta::Pin_is_driver $pin]} continue
            set inst [sta::Pin_instance $pin]
            set cell [$inst liberty_cell]
            if {$cell eq "NULL" || [dict exists $touched [get_full_name $inst]]} continue
            set bigger [next_size $cell]
            if {$bigger eq ""} continue
            replace_cell $inst $bigger
            dict set touched [get_full_name $inst] 1
            incr sized
        }
    }
    if {![dict size $touched]} break
    if {$::gate_repair_estimate ne "none"} {
        estimate_parasitics -$::gate_repair_estimate
    }
}
utl::info FLW 945 "Gate enable repair sized $sized cells in $round rounds, over [llength $gate_pins] gates."

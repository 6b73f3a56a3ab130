# INPUTS
# REVISION_BASE is the results folder of the routed base database,
# REVISION_PARASITICS sign-off's parasitics folder for it and REVISION_SDC
# the revision's functional SDC, REVISION_ROUND the round (1 unless set);
# the rest comes from ORFS 'make run'.

source $::env(SCRIPTS_DIR)/load.tcl

# ROUND
# The revision runs in four rounds (eco/eco.mk): each after the first starts
# from the round before's routed result, timed on sign-off's extraction of
# it, which sees the wires of that round's buffers.
# Round 1 names its delay cells eco_hold*, round N ecoN_hold*.
set revision_round [expr {[env_var_exists_and_non_empty REVISION_ROUND] ? $::env(REVISION_ROUND) : 1}]
set revision_prefix [expr {$revision_round == 1 ? "eco" : "eco$revision_round"}]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(REVISION_BASE)/6_final.odb

# CONSTRAINTS
# The revision's SDC with the built tree: 60 ps of hold uncertainty and a
# 0.8 ns transition limit, scan enable and test mode free as in the flow.
set ::clock_tree_built 1
source $::env(REVISION_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ROUTING LAYERS
# The base's global-route settings, so that rerouted nets keep its layers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# PARASITICS
# Placement estimates first, then sign-off's SPEF on every net it holds, so
# that nets the revision makes or changes are estimated and not read as
# bare pins (flow/eco.tcl, PARASITICS).
# Fill cells go and incremental global routing starts before the
# estimates: a cell removed after them leaves nets marked for estimation,
# and the resizer then stops with EST-0104 (trial E19's first attempt).
# The reading is repeated after each repair below, since the resizer
# estimates again each net whose driver or load it resizes, in place of
# sign-off's extraction of that net (flow/eco.tcl, PARASITICS).
remove_fillers
global_route -start_incremental
proc revision_read_parasitics {{announce 0}} {
    estimate_parasitics -placement
    foreach {corner pattern} {slow *slow*.spef fast *fast*.spef} {
        set files [glob -nocomplain -directory $::env(REVISION_PARASITICS) $pattern]
        if {[llength $files] != 1} {
            utl::error FLW 970 "Expected one $pattern in $::env(REVISION_PARASITICS), found [llength $files]."
        }
        read_spef -corner $corner [lindex $files 0]
        if {$announce} {
            utl::info FLW 971 "Corner $corner: parasitics from [lindex $files 0]."
        }
    }
}
revision_read_parasitics 1

proc revision_report {label} {
    utl::info FLW 972 "$label:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    utl::info FLW 973 "$label: [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance violations."
}
revision_report "Base database under the revision's constraints"
# Setup is judged and repaired with scan_en held at 0, as sign-off's
# functional mode holds it; hold repair sees the shift paths too.
set_case_analysis 0 [get_ports scan_en]
set setup_before [worst_slack -max]
unset_case_analysis [get_ports scan_en]

# CELL RECORD
# Master, location and connections of every cell before repair
# (flow/eco_rules.tcl), fill first, since fill is placed again at the end.
source [file join [file dirname [info script]] .. flow eco_rules.tcl]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_cell_state $inst]
}

# TRANSITION AND HOLD
# Each round also places buffers where repair cannot, as the base's rounds
# do (flow/eco_rules.tcl): at SRAM inputs over six tenths of their slow
# limit, and at the driver of each net still over the 0.8 ns limit after
# repair_design. The last round leaves the two weakest buffers out of its
# repair_design, whose new nets have no extraction yet.
set repair_start [clock seconds]
buffer_sram_inputs $revision_prefix
# Delay cells serve hold repair alone (flow/eco.tcl, the same rule).
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use $delay_cells
if {$revision_round >= 2} {
    set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
}
# Two passes, the parasitics read again after each: the first pass's
# resized drivers are judged by their nets' extraction in the second.
for {set pass 1} {$pass <= 2} {incr pass} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    revision_read_parasitics
}
if {$revision_round >= 2} {
    unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
}
# A buffer made stronger leaves the estimator with a pending change, which
# stops the next repair (EST-0104); the parasitics are then read again.
if {[buffer_detoured_drivers $revision_prefix]} {
    revision_read_parasitics
}
revision_report "After the detour rule"
set hold_margin 0.03
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose

# LEFT HOLD ENDPOINTS
# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each gets a
# delay cell right at its pin, where its setup slack allows one.
set hold_cell sg13g2_dlygate4sd3_1
set mended 0
for {set round 0} {$round < 4} {incr round} {
    set left [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
        -endpoint_path_count 1]
    set pins {}
    foreach path $left {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] < 0.5} continue
        lappend pins $pin
    }
    if {![llength $pins]} break
    foreach pin $pins {
        incr mended
        insert_buffer -buffer_cell $hold_cell -load_pins [get_full_name $pin] \
            -buffer_name ${revision_prefix}_hold$mended -net_name ${revision_prefix}_hold_net$mended
    }
    utl::info FLW 974 "Round [expr {$round + 1}]: a delay cell at each of [llength $pins] endpoints left by hold repair."
}

# Sizing below may not turn a cell into a delay cell either.
set_dont_use $delay_cells

# SETUP GUARD
# The revision keeps the base's setup slack, or zero where the base meets it.
# Should buffering have taken a path below that, sizing alone repairs it, to
# a margin above the floor: in run E19b the revision's last round read no
# failing path and sign-off -0.007 ns on one, through a gate whose load the
# round had only estimated.
set setup_margin 0.05
revision_read_parasitics
set setup_floor [expr {min($setup_before, 0.0)}]
set_case_analysis 0 [get_ports scan_en]
# Sizing in passes, the parasitics read again after each (flow/eco.tcl,
# setup repair).
for {set pass 1} {$pass <= 3 && [worst_slack -max] < $setup_floor + $setup_margin} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
    revision_read_parasitics
    revision_report "Setup pass $pass, parasitics read again"
}
# FAILING PATHS
# In each round, a gate of the kit's only drive on a path that still fails,
# or comes within the margin of failing, gets a buffer beside it that takes
# its load (flow/eco_rules.tcl), and sizing follows.
if {[buffer_failing_path_drivers $revision_prefix [expr {$setup_floor + $setup_margin}]]} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
    revision_read_parasitics
}
unset_case_analysis [get_ports scan_en]
utl::info FLW 975 "Revision repair took [expr {[clock seconds] - $repair_start}] s."
revision_report "After repair, before legalization"

# PLACEMENT AND ROUTING OF THE CHANGES
# The last round also puts a new or resized cell that the legalizer moved
# over 20 um back near where repair put it (flow/eco_route.tcl, FAR MOVES):
# its nets get no later extraction and repair. The base's stage does not.
set ::eco_before $before
set ::eco_name [expr {$revision_round == 1 ? "revision" : "revision$revision_round"}]
set ::eco_antenna_repair [expr {$revision_round != 1}]
set ::eco_replace_far [expr {$revision_round != 1}]
source [file join [file dirname [info script]] .. flow eco_route.tcl]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

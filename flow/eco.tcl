# POST-ROUTE TIMING ECO
# One round of repair on the routed database, timed on the parasitics that
# sign-off extracted from it, one SPEF for each corner. Slew, capacitance,
# setup, gate enables and hold are repaired in that order; the changed cells
# are legalized with the others held in place, the nets they touch lose their
# wires and are routed again, and fill closes the gaps. The result is written
# as this variant's 6_1_fill.odb, from which the flow's final report and GDS
# stages run unchanged.
#
# Environment: ECO_BASE, the results folder of the routed database;
# ECO_PARASITICS, sign-off's parasitics folder for that database; the flow's
# own variables (ORFS 'make run').

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(ECO_BASE)/6_final.odb

# CONSTRAINTS
# The flow's SDC with the built tree: port budgets from the registers' mean
# clock arrival, and scan enable and test mode free, so that shift paths get
# hold repair too.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# The flow's corners are slow and fast; sign-off names its SPEF files after
# the Liberty corners.
foreach {corner pattern} {slow *slow*.spef fast *fast*.spef} {
    set files [glob -nocomplain -directory $::env(ECO_PARASITICS) $pattern]
    if {[llength $files] != 1} {
        utl::error FLW 960 "Expected one $pattern in $::env(ECO_PARASITICS), found [llength $files]."
    }
    read_spef -corner $corner [lindex $files 0]
    utl::info FLW 961 "Corner $corner: parasitics from [lindex $files 0]."
}

proc eco_report {label} {
    utl::info FLW 962 "$label:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    utl::info FLW 969 "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations (fanout is not counted here: its count crashes this OpenROAD build on a hierarchical database)."
}
eco_report "Before the ECO"

# CELL RECORD
# Master and location of every cell before repair, to find what moved. The
# fill cells go first: fill is placed again at the end.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
global_route -start_incremental
set repair_start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
    -skip_gate_cloning -verbose
# Chains of rebuffer cells are not removed here: remove_buffers with global
# routes in place crashed in GlobalRouter::removeNet (run grt-repair4).
set ::gate_repair_estimate none
source [file join [file dirname [info script]] gate_repair.tcl]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose
utl::info FLW 963 "ECO repair took [expr {[clock seconds] - $repair_start}] s."
eco_report "After repair, before legalization"

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized cells
# move; they are released again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# No padding: the routed database has cells that abut (antenna diodes placed
# at global routing), and a locked cell that breaks the padding stops the
# placer (DPL-0033 in a trial of this script on the database of run
# clean-585ef88).
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 964 "Placement violations [check_placement -verbose]."

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wire, so that the
# router connects it again to the pins as they are now.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 965 "ECO changed $changed cells and removed $removed; $destroyed of [dict size $touched] touched nets lost their wires."
if {$removed} {
    utl::error FLW 966 "The ECO removed cells, whose nets this script does not track."
}

# ROUTING
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
        if {![repair_antennas]} break
        detailed_route {*}$route_args
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 967 "The ECO left unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 968 "ECO database written: $::env(RESULTS_DIR)/6_1_fill.odb."

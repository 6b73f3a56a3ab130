# TIMING AND DETOURS ON GLOBAL ROUTES
# Judges a globally routed database before detailed routing: the flow's
# global-route stage repairs nothing and reports no timing. The routes are
# built again with the flow's own layer settings, since a guide file read
# back gives no parasitics (GRT-0008). Reports setup at the slow corner on
# global-route parasitics, and every signal net whose routed wire
# capacitance is more than twice its placement estimate and over 100 fF:
# those nets run a detour around a macro row or a full channel, which the
# placement estimate that repair works from does not see.
#
# Environment: FLOW_ODB (default the base variant's 5_1_grt.odb), FLOW_SDC
# (default the SDC written beside it), REPORT (default grt_timing.txt beside
# the log), the flow's FLOW_HOME and PDK_ROOT.

proc expect {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set odb [expect FLOW_ODB build/flow/results/ihp-sg13g2/cowbird_enc/base/5_1_grt.odb]
set sdc [expect FLOW_SDC [file rootname $odb].sdc]
set report [expect REPORT [file join [file dirname $odb] grt_timing.txt]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set source_dir [file dirname [file dirname [file normalize [info script]]]]

# DESIGN, SLOW LIBRARIES, CONSTRAINTS
read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
foreach macro [lsort -unique $macros] {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PLACEMENT ESTIMATE OF EVERY SIGNAL NET
set scene [sta::cmd_scene]
estimate_parasitics -placement
set estimate [dict create]
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    dict set estimate [get_full_name $net] [$net wire_capacitance $scene max]
}

# GLOBAL ROUTES, AS THE FLOW BUILDS THEM
set ::env(MIN_ROUTING_LAYER) [expect MIN_ROUTING_LAYER Metal2]
set ::env(MAX_ROUTING_LAYER) [expect MAX_ROUTING_LAYER Metal5]
source $source_dir/flow/grt_setup.tcl
source $source_dir/flow/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

set out [open $report w]
set detours {}
set total_estimate 0.0
set total_routed 0.0
dict for {name placed} $estimate {
    set routed [[get_nets $name] wire_capacitance $scene max]
    set total_estimate [expr {$total_estimate + $placed}]
    set total_routed [expr {$total_routed + $routed}]
    if {$routed > 100e-15 && $routed > 2.0 * $placed} {
        lappend detours [list $name $placed $routed]
    }
}
set detours [lsort -real -decreasing -index 2 $detours]
puts $out "database $odb"
puts $out [format "signal nets %d; wire capacitance %.1f pF placed, %.1f pF on global routes (ratio %.3f)" \
    [dict size $estimate] [expr {$total_estimate * 1e12}] [expr {$total_routed * 1e12}] \
    [expr {$total_routed / $total_estimate}]]
puts $out [format "detoured nets (routed over 100 fF and over twice the estimate): %d" [llength $detours]]
foreach item [lrange $detours 0 19] {
    lassign $item name placed routed
    puts $out [format "  %-60s %7.1f fF placed %7.1f fF routed" $name [expr {$placed * 1e15}] [expr {$routed * 1e15}]]
}
utl::teeStringBegin
report_worst_slack -max -digits 3
report_tns -digits 3
set timing [utl::teeStringEnd]
if {![regexp {worst slack max (-?[0-9.]+)} $timing -> worst] || ![regexp {tns max (-?[0-9.]+)} $timing -> tns]} {
    close $out
    utl::error FLW 970 "No worst slack or total negative slack in the report: $timing"
}
puts $out "setup at slow on global-route parasitics: worst slack $worst ns, total negative slack $tns ns" 
close $out
report_checks -path_delay max -group_path_count 10 -format end
puts [exec cat $report]

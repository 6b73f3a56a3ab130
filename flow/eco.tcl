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
# ECO_PARASITICS, sign-off's parasitics folder for that database; ECO_ROUND,
# the round (1 unless set); the flow's own variables (ORFS 'make run').

source $::env(SCRIPTS_DIR)/load.tcl

# ROUND
# The stage runs twice: the second round is timed on sign-off's extraction
# of the first round's routed result, which sees the wires of the first
# round's buffers. Round 1 names its cells eco_*, round N ecoN_*.
set eco_round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]
set eco_prefix [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]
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
# the Liberty corners. Placement estimates come first, and sign-off's SPEF
# then replaces them on every net it holds: with the estimates as the
# parasitics' source, the resizer estimates each net that it makes or
# changes, where it would otherwise see a new net without wire. In run runL
# the second round's own view read +0.007 ns and sign-off -0.350 ns, the
# worst path through a gate whose load, a net made in that round, the round
# had never seen (runs/eco-rounds.rst).
# Fill cells go and incremental global routing starts before the
# estimates: a cell removed after them leaves nets marked for estimation,
# and the resizer then stops with EST-0104 (trial E19's first attempt).
# The same reading is repeated after each pass of setup repair below:
# repair_timing estimates again each net whose driver or load it resizes,
# so that the sign-off extraction of that net, and of the clock net of a
# resized register, gives way to a placement estimate. On run E19b's second
# round (a probe that repeated it), the repair read +0.056 ns on the path
# that sign-off later read at -0.222 ns, and the same database with its
# parasitics read again read -0.111 ns before any routing.
remove_fillers
global_route -start_incremental
proc eco_read_parasitics {{announce 0}} {
    estimate_parasitics -placement
    foreach {corner pattern} {slow *slow*.spef fast *fast*.spef} {
        set files [glob -nocomplain -directory $::env(ECO_PARASITICS) $pattern]
        if {[llength $files] != 1} {
            utl::error FLW 960 "Expected one $pattern in $::env(ECO_PARASITICS), found [llength $files]."
        }
        read_spef -corner $corner [lindex $files 0]
        if {$announce} {
            utl::info FLW 961 "Corner $corner: parasitics from [lindex $files 0]."
        }
    }
}
eco_read_parasitics 1

proc eco_report {label} {
    utl::info FLW 962 "$label:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    utl::info FLW 969 "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations (fanout is not counted here: its count crashes this OpenROAD build on a hierarchical database)."
}
eco_report "Before the ECO"

# CELL RECORD
# Master, location and connections of every cell before repair, to find
# what changed (flow/eco_rules.tcl). The fill cells go first: fill is placed
# again at the end.
source [file join [file dirname [info script]] eco_rules.tcl]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_cell_state $inst]
}

# PORT BUFFERS
# Scan stitching after placement wires some scan ports straight to a flop or
# to logic, and buffer_ports runs before it. Every signal port that reaches
# more than buffers, delay cells and diodes gets a buffer of its own.
proc port_side_cell {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] \
        || [string match sg13g2_antenna* $master]}]
}
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
        if {![port_side_cell $iterm]} {
            set logic 1
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* $master]} {
            lappend loads [$iterm getName]
        }
    }
    if {!$logic} continue
    incr port_buffers
    if {[$port getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name ${eco_prefix}_port$port_buffers \
            -net_name ${eco_prefix}_port_net$port_buffers
    } else {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_ports [$port getName]] \
            -buffer_name ${eco_prefix}_port$port_buffers -net_name ${eco_prefix}_port_net$port_buffers
    }
    utl::info FLW 958 "Port [$port getName] buffered."
}
# SRAM OUTPUTS
# An SRAM's data outputs lie along its whole pin edge, up to 784 um long, and
# the registers that read them sit together, so an output can drive 300 um of
# wire. repair_design buffers such a net somewhere along its route, which left
# the output's own load over the 64 fF that the kit's SRAM Liberty allows
# (runC-eco: lane 2's reorder B_DOUT[8] drove 307 um to a buffer, 83 fF).
# Every SRAM output whose load on sign-off's extraction exceeds three
# quarters of that limit gets a buffer beside its pin, on the side the pins
# face, which then drives the net; repair_design below sees to the rest of it.
# The last round has no later extraction to see the new buffer's wires, and
# the legalizer can set that buffer far from the pin, outside the macro's
# halo: in trial E15 lane 0's reorder B_DOUT[3], buffered in round 2 at
# 48.6 fF, drove 193 um to its buffer and read 69.89 fF. The last round
# therefore buffers only outputs over nine tenths of the limit.
set sram_output_limit 64e-15
set sram_output_share [expr {$eco_round >= 2 ? 0.9 : 0.75}]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set sta_net [get_nets [$net getName]]
        set load [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] + [$sta_net pin_capacitance [sta::cmd_scene] max]}]
        if {$load <= $sram_output_share * $sram_output_limit} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            utl::error FLW 957 "SRAM pin [$iterm getName] has no shape."
        }
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
        } else {
            set y [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
        }
        incr sram_buffers
        insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${eco_prefix}_sram$sram_buffers -net_name ${eco_prefix}_sram_net$sram_buffers
        utl::info FLW 956 [format "SRAM output %s buffered (%.1f fF)." [$iterm getName] [expr {$load * 1e15}]]
    }
}
utl::info FLW 955 "$sram_buffers SRAM outputs buffered."

# RULES OF EVERY ROUND
# Each round also places buffers itself where its repair cannot
# (flow/eco_rules.tcl): at SRAM inputs, at the drivers of detoured nets and
# at the drivers of failing paths that have no larger size. On run runI's
# ECO database, trial E14 (the three rules in the last round only) read
# setup -0.149 ns and 21 slew misses at slow, against -0.278 ns and 34 for
# trial E10's second round without them (runs/eco-rounds.rst). Applied in
# round 1 too, their own wires are extracted for round 2.

buffer_sram_inputs $eco_prefix
set repair_start [clock seconds]
# Delay cells serve hold repair alone, which names them hold<N>
# (scripts/hold_buffers.tcl counts them by that name). Run runN2's last
# round sized the fanout buffer fanout9302 into an sg13g2_dlygate4sd2_1 in
# its slew or setup repair, and the own check failed on its name; they stay
# out of every repair ahead of hold repair.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use $delay_cells
# Buffers that repair_design adds in the last round are sized on nets that
# have no extraction yet (EST-0027): in trial E15 it put an sg13g2_buf_1 on
# 180 fF of new route (wire11299, 1.28 ns at slow). The last round leaves the
# two weakest buffers out of its repair_design.
if {$eco_round >= 2} {
    set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
if {$eco_round >= 2} {
    unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
}
# A buffer made stronger leaves the estimator with a pending change, which
# stops the next repair (EST-0104); the parasitics are then read again.
if {[buffer_detoured_drivers $eco_prefix]} {
    eco_read_parasitics
}
eco_report "After the detour rule"

# Setup is repaired with scan_en held at 0, as sign-off's functional mode
# holds it, so that repair works on the paths that sign-off times; it is
# freed again for hold repair, which must also see the shift paths. On trial
# E15's result, timed on sign-off's extraction with scan_en held, sizing and
# pin swaps alone took setup from -0.150 to +0.052 ns (16 cells resized, 25
# pin swaps; a probe, not routed). Pin swaps change only connections, which
# the cell record sees, so their nets are routed again.
set_case_analysis 0 [get_ports scan_en]
# Setup repair sizes cells only, in passes, and the parasitics are read
# again after each pass, so that each pass starts from sign-off's
# extraction of every net that still has its routed wire. Trial E19 showed
# that rebuffering with estimates strings chains of up to eleven
# sg13g2_buf_1 cells (90 new rebuffer cells, 1.5 ns on the worst path that
# sign-off read); buffers come only from the rules. Pin swaps are left out
# too: a swapped pin leaves the net's extraction naming the pin it had
# before. On run E19b's second round, sizing in passes read -0.177, -0.066,
# +0.004 and +0.004 ns after reading the parasitics again, where one pass
# of sizing and pin swaps had read +0.050 ns in its own view and -0.481 ns
# with the parasitics read again (a probe, not routed).
set setup_margin 0.05
set setup_passes 4
set last_slack -1e30
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup -verbose
    eco_read_parasitics
    eco_report "Setup pass $pass, parasitics read again"
    set slack [worst_slack -max]
    if {$slack >= $setup_margin || $slack <= $last_slack + 0.001} {
        break
    }
    set last_slack $slack
}
if {[buffer_failing_path_drivers $eco_prefix]} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup -verbose
    eco_read_parasitics
}
# USEFUL SKEW, LAST ROUND
# What sizing leaves under 0.2 ns in the last round's view, a register that
# can lend the time closes with a later clock (flow/useful_skew.tcl). The
# target is the gap that trial E21 measured between its last round's view
# (+0.041 ns on lane 1's words_reserved[8]) and sign-off (-0.114 ns), made
# of the longer wires of the nets that the round routed again. Sizing
# follows on what the new clocks took from the paths they launch.
if {$eco_round >= 2} {
    source [file join [file dirname [info script]] useful_skew.tcl]
    if {[delay_capture_clocks $eco_prefix 0.2]} {
        eco_read_parasitics
        eco_report "After useful skew, parasitics read again"
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup -verbose
        eco_read_parasitics
    }
}
eco_report "After the failing-path rule"
unset_case_analysis [get_ports scan_en]
# Chains of rebuffer cells are not removed here: remove_buffers with global
# routes in place crashed in GlobalRouter::removeNet (run grt-repair4).
set ::gate_repair_estimate none
source [file join [file dirname [info script]] gate_repair.tcl]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose
utl::info FLW 963 "ECO repair took [expr {[clock seconds] - $repair_start}] s."
eco_read_parasitics
eco_report "After repair, before legalization, parasitics read again"

# PLACEMENT AND ROUTING OF THE CHANGES
set ::eco_before $before
set ::eco_name $eco_prefix
set ::eco_antenna_repair [expr {$eco_round != 1}]
source [file join [file dirname [info script]] eco_route.tcl]
file copy -force $::env(ECO_BASE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

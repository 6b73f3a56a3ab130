# RULES OF THE POST-ROUTE STAGES
# Sourced by flow/eco.tcl and eco/revision.tcl, whose rounds place buffers
# themselves where their repair cannot (runs/eco-rounds.rst): at SRAM
# inputs, at the drivers of detoured nets, and at the drivers of failing
# paths that have no larger size. Each procedure takes the round's prefix
# for the names of its cells and nets.

# CELL STATE
# Master, location, orientation and the net on each pin of a cell. The
# post-route stages record it for every cell before repair, and every net on
# a cell whose state has changed is routed again (flow/eco_route.tcl): a pin
# swap changes only the connections.
proc eco_cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}

# SRAM INPUTS
# The three banks' write data come from the ingest unit in the west channel
# on nets that reach all three banks, and repair buffers on such a net can
# stand far from a bank's pins: in run runI lane 0's bank A_DIN[34] read
# 0.762 ns at slow against the macro's 0.5952 ns (0.4695 ns at fast against
# 0.38 ns). Every SRAM input whose slew at the slow corner on sign-off's
# extraction exceeds six tenths of its slow limit gets a buffer beside its
# pin, on the side the pins face, which then drives that pin alone;
# repair_design sees to the net ahead of it. At three quarters, lane 1's
# bank A_DIN[36] (under 0.45 ns at the start of trial E15's last round) read
# 0.609 ns after it, on a net that still spans 725 um to lane 0's bank.
proc buffer_sram_inputs {prefix} {
    set block [ord::get_db_block]
    set sram_input_limit 0.5952
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            # the pin is found through its net: a bus index is a pattern to get_pins
            set pin {}
            foreach candidate [get_pins -of_objects [get_nets [$net getName]]] {
                if {[lindex [sta::sta_to_db_pin $candidate] 0] eq $iterm} {
                    lappend pin $candidate
                }
            }
            if {[llength $pin] != 1} {
                utl::error FLW 983 "SRAM pin [$iterm getName] is not in the timing graph."
            }
            set slew [get_property $pin slew_max]
            if {$slew <= 0.6 * $sram_input_limit} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                utl::error FLW 984 "SRAM pin [$iterm getName] has no shape."
            }
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
            } else {
                set y [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
            }
            incr count
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_sram_in$count -net_name ${prefix}_sram_in_net$count
            utl::info FLW 988 [format "SRAM input %s buffered (%.3f ns at slow)." [$iterm getName] $slew]
        }
    }
    utl::info FLW 989 "$count SRAM inputs buffered."
}

# DRIVERS OF DETOURED NETS
# repair_design plans its sizes and buffers on each net's Steiner tree, so a
# net whose route detours keeps its slew: in run runI lane 0's interleaver
# gate _07152_ (sg13g2_o21ai_1, the kit's only drive) drove 161 fF of routed
# wire to one input 171 um away, 2.46 ns on sign-off's extraction against
# 1.2 ns, after both rounds' repair (trial E10). The pins still over their
# limit after repair_design are read from the timer on sign-off's
# extraction; each net with such a pin gets a buffer beside its driver that
# drives the whole net, and a driver that is a buffer already is made the
# kit's strongest. The report is parsed line by line, and a line that is not
# understood stops the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -format end
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} continue
        if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        utl::error FLW 964 "Slew report line not understood: $line"
    }
    return [lsort -unique $pins]
}

proc buffer_detoured_drivers {prefix} {
    set buffered 0
    set resized 0
    set strongest [[ord::get_db] findMaster sg13g2_buf_16]
    set nets [dict create]
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_ports -quiet $name]
            if {[llength $pin] == 1} continue
            utl::error FLW 964 "Slew violator $name is not a pin."
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} continue
        dict set nets [get_full_name $net] $net
    }
    dict for {net_name sta_net} $nets {
        set db_net [sta::sta_to_db_net $sta_net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        # A port's net has the port buffers; an SRAM output has its own rule.
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            if {$master ne "sg13g2_buf_16"} {
                $inst swapMaster $strongest
                incr resized
                utl::info FLW 965 "Slew: [$inst getName] $master made sg13g2_buf_16 for $net_name."
            }
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr buffered
        insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_slew$buffered -net_name ${prefix}_slew_net$buffered
        utl::info FLW 965 "Slew: $net_name gets a buffer beside its driver [$inst getName] ($master)."
    }
    utl::info FLW 966 "Slew: $buffered nets buffered at their driver, $resized buffers made the strongest."
}

# DRIVERS ON FAILING PATHS
# repair_timing cannot buffer on a routed net here: every attempt fails with
# RSZ-0075, since no tree can be built from the global routes (RSZ-0074 on a
# probe with routes built afresh). A gate of the kit's only drive on a failing
# path therefore keeps its load: in trial E10, lane 1's coder 15 sg13g2_nand3b_1
# drove 50 fF in 0.66 ns and an sg13g2_a22oi_1 47 fF in 0.47 ns. In each
# round each gate on a failing path (not a buffer, not on a clock net) with
# no larger size of its function and over 25 fF of load (50 fF from a drive
# of 2) on sign-off's extraction gets a buffer beside it that takes its whole
# load; the caller then runs repair_timing again, which sizes. Since the
# rounds load placement estimates under sign-off's SPEF (flow/eco.tcl), the
# driver's net and the buffer's are estimated; before that the timer read
# the driver's old extracted load until the net was routed again. Without
# the estimates, repair_timing's own buffering failed (RSZ-0075); with them
# it works and strings chains of buffers, so the rounds leave it out and
# this rule is the rounds' only way to buffer a failing path.
proc larger_size_exists {cell} {
    if {![regexp {^(sg13g2_.*_)(\d+)$} [get_name $cell] -> stem drive]} { return 0 }
    foreach other [get_lib_cells "*/${stem}*"] {
        if {![regexp {^(sg13g2_.*_)(\d+)$} [get_name $other] -> other_stem other_drive]} continue
        if {$other_stem eq $stem && $other_drive > $drive \
            && [lsearch -exact $::env(DONT_USE_CELLS) [get_name $other]] < 0} {
            return 1
        }
    }
    return 0
}
proc buffer_failing_path_drivers {prefix {slack_max 0}} {
    # The count is kept across calls, so that a round that calls the rule
    # twice gives each buffer a name of its own.
    if {![info exists ::eco_split_count]} {
        set ::eco_split_count 0
    }
    set split_buffers 0
    set split_nets [dict create]
    set scene [sta::cmd_scene]
    foreach end [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 200 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {![sta::Pin_is_driver $pin]} continue
            set inst [sta::Pin_instance $pin]
            set cell [$inst liberty_cell]
            if {$cell eq "NULL" || [larger_size_exists $cell] || [string match sg13g2_buf_* [get_name $cell]]} continue
            set net [get_nets -of_objects [get_pins [get_full_name $pin]]]
            if {[llength $net] != 1 || [dict exists $split_nets [get_full_name $net]]} continue
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
            set load [expr {[$net wire_capacitance $scene max] + [$net pin_capacitance $scene max]}]
            regexp {_(\d+)$} [get_name $cell] -> drive
            if {$load < ($drive == 1 ? 25e-15 : 50e-15)} continue
            set db_inst [sta::sta_to_db_inst $inst]
            if {[[$db_inst getMaster] isBlock]} continue
            set box [$db_inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict set split_nets [get_full_name $net] 1
            incr split_buffers
            incr ::eco_split_count
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_split$::eco_split_count -net_name ${prefix}_split_net$::eco_split_count
            utl::info FLW 967 [format "Failing path: %s (%s, %.1f fF) gets a buffer beside it." \
                [get_full_name $inst] [get_name $cell] [expr {$load * 1e15}]]
        }
    }
    utl::info FLW 968 "Paths within $slack_max ns of failing: $split_buffers drivers buffered."
    return $split_buffers
}

# USEFUL SKEW AT FAILING CAPTURE REGISTERS
# Sourced by flow/eco.tcl in the last round. The base's failing setup paths
# run from registers behind a coder's clock gate, whose clock arrives late,
# into the interleaver's registers, whose clock arrives early: on run E19b's
# routed result, every one of the 39 failing endpoints was captured 0.13 to
# 0.36 ns earlier than its path was launched, and most of those registers
# had 1 to 3.7 ns to spare on the paths they launch themselves
# (runs/eco-rounds.rst, trials E20 and E22). Sizing cannot close those paths
# (the kit has a single nand4 drive); a later capture clock can.
#
# Each pass takes every register endpoint that misses the target and gives
# its clock pin one more buffer (sg13g2_buf_2, about 0.1 ns at slow) next to
# it, if the register can lend the time: the paths it launches keep the
# target after the step, its hold slack at fast stays above the hold margin
# after the step, and its clock arrives no later than the latest register
# clock of the design, so that insertion delay and skew do not grow. The
# timer then works on the new clock, and a register whose launched paths have
# gained time may be delayed in the next pass. Hold misses that the steps
# leave are repaired by the round's hold repair. Only the base revision runs
# this: the revision keeps the base's clock tree.

proc skew_register_clock_pin {pin} {
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate lib_pin_name] eq "CLK"} {
            return $candidate
        }
    }
    return ""
}

proc skew_worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

proc delay_capture_clocks {prefix target {passes 4} {step 0.11} {hold_margin 0.05} {fast_share 0.7}} {
    if {![info exists ::eco_skew_count]} {
        set ::eco_skew_count 0
    }
    # Latest register clock arrival at slow, the ceiling for every step
    set latest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    utl::info FLW 970 [format "Useful skew: latest register clock %.3f ns at slow, target %.3f ns, step %.3f ns." \
        $latest $target $step]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # Names first: a path object does not outlive the next search.
        set endpoints {}
        foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $target] {
            set pin [get_property $path endpoint]
            # Ports have no library pin; only register data inputs qualify.
            if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin ne "D"} continue
            lappend endpoints [get_full_name $pin] [get_property $path slack]
        }
        set inserted 0
        set refused 0
        foreach {name slack} $endpoints {
            set pin [get_pins $name]
            set clock_pin [skew_register_clock_pin $pin]
            if {$clock_pin eq ""} continue
            set cell [get_cells -of_objects $pin]
            set arrival [get_property $clock_pin arrival_max_rise]
            set launched [skew_worst_slack -path_delay max -corner slow -from $cell]
            set hold [skew_worst_slack -path_delay min -corner fast -to $pin]
            if {$launched - $step < $target || $hold - $fast_share * $step < $hold_margin \
                    || $arrival + $step > $latest} {
                incr refused
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            lassign [$inst getLocation] x y
            incr ::eco_skew_count
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_skew$::eco_skew_count -net_name ${prefix}_skew_net$::eco_skew_count
            incr inserted
            utl::info FLW 971 [format "Useful skew: %s (%.3f ns) gets a clock buffer; it launches with %.3f ns, hold %.3f ns at fast, clock %.3f ns." \
                $name $slack $launched $hold $arrival]
        }
        incr total $inserted
        utl::info FLW 972 "Useful skew pass $pass: [expr {[llength $endpoints] / 2}] endpoints under the target, $inserted clock buffers added, $refused registers could not lend the time."
        if {!$inserted} {
            break
        }
    }
    return $total
}

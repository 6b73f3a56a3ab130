# CLOCK FANOUT
# Liberty's fanout limit of 8 binds the clock tree too. The tree builder
# clusters the sinks of a large net, but it hangs all sinks of a small gated
# net on one root buffer (16 on each lane's status_clk in run route-pass2).
# Each clock buffer that drives more than the limit gets its loads split by
# position, halving the longer side of their bounding box until no group is
# over the limit, and each group is moved behind a new copy of that buffer
# at the group's centre. Detailed placement legalizes the new buffers later.

proc clock_fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_fanout_split {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set keyed {}
    foreach iterm $iterms {
        set xy [$iterm getAvgXY]
        lappend keyed [list [lindex $xy $axis] [$iterm getId] $iterm]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_fanout_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [clock_fanout_split [lrange $sorted $half end] $limit]]
}

proc clock_fanout_repair {limit} {
    set block [ord::get_db_block]
    set split 0
    set added 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set loads [clock_fanout_loads $net]
        if {[llength $loads] <= $limit} continue
        set cell [[$inst getMaster] getName]
        set groups [clock_fanout_split $loads $limit]
        set index 0
        foreach group $groups {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] ok x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set count [llength $group]
            set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] \
                [ord::dbu_to_microns [expr {$sum_y / $count}]]]
            set name "[$inst getName]_split$index"
            insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
                -location $location -buffer_name $name -net_name "${name}_net"
            incr index
            incr added
        }
        utl::info FLW 950 "[$inst getName] drove [llength $loads] clock pins; now [llength $groups] buffers of $cell."
        incr split
    }
    utl::info FLW 951 "Clock fanout repair split $split buffers with $added new buffers (limit $limit)."
}

# CLOCK PIN SLEW
# Sign-off holds clock-pin slew to 150 ps at the typical corner. The tree
# builder hangs a few registers straight on a trunk net, far from its driver
# (0.67 ns of slew at the slow corner on the placement estimate of run
# route-pass2's tree). The register and SRAM clock pins whose slew at the slow
# corner exceeds the limit given are grouped by net, and each group gets its
# own buffer at the group's centre.
proc clock_slew_repair {limit cell} {
    set groups [dict create]
    set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == CLK"]
    foreach pin $pins {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [get_nets -of_objects $pin]
        dict lappend groups [get_full_name $net] $pin
    }
    set added 0
    dict for {net members} $groups {
        set sum_x 0
        set sum_y 0
        foreach pin $members {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] \
            [ord::dbu_to_microns [expr {$sum_y / $count}]]]
        set name "clkslew_$added"
        insert_buffer -buffer_cell $cell -net $net -load_pins $members -location $location \
            -buffer_name $name -net_name "${name}_net"
        incr added
    }
    utl::info FLW 952 "Clock slew repair gave $added groups of clock pins over $limit ns a buffer of their own ($cell)."
}

# REBUFFER CHAINS
# repair_timing's rebuffering can string dozens of sg13g2_buf_1 cells, each
# driving only the next, on a side path. The placed database of the frozen
# RTL had 84 of its 406 rebuffer cells in such chains, one of 41 cells that
# added 3.9 ns to a coder's word_tail path. Every rebuffer cell that drives
# exactly one pin, and that pin a rebuffer cell's input, is removed together
# with that next cell, so that the chain's driver drives the chain's loads
# again; repair then runs once more.

proc rebuffer_single_load {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads $other
            }
        }
        if {[llength [$net getBTerms]]} {
            return ""
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    return [[lindex $loads 0] getInst]
}

proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [file tail [$inst getName]]]} continue
        set next [rebuffer_single_load $inst]
        if {$next eq "" || ![string match rebuffer* [file tail [$next getName]]]} continue
        dict set members [$inst getName] 1
        dict set members [$next getName] 1
    }
    set names [dict keys $members]
    if {[llength $names]} {
        # remove_buffers with no argument would strip every buffer, the clock
        # tree too, so it is only called with a list that is not empty.
        set insts {}
        foreach name $names {
            lappend insts [sta::find_instance $name]
        }
        remove_buffers {*}$insts
    }
    utl::info FLW 947 "Removed [llength $names] rebuffer cells that stood in chains."
    return [llength $names]
}

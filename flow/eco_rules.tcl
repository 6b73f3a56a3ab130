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

# OPENINGS BESIDE A DRIVER
# The rules below put a buffer beside a driver, where the legalizer found no
# room: the interleavers' rows are packed to about 92%, their free sites lie
# in gaps of at most 1.44 um within 20 um of lane 0's gate _06414_ and of at
# most 3.36 um within 80 um, and no gap there takes an sg13g2_buf_8
# (6.24 um). In run runN2 the legalizer set the revision's last detour
# buffers 105 to 190 um from their drivers, whose nets then read up to
# 1.340 ns at slow against the revision's 0.8 ns, and the base's and the
# revision's first round's up to 249 um away. Each such buffer is therefore
# placed by these procedures before the legalizer runs: in the seven rows
# around the driver, within 40 um of it, a stretch between cells that stay
# is opened by shifting its other cells sideways, each by the least that
# makes room, and the buffer goes into the opening nearest the driver. Cells
# on a clock net (registers, clock gates and the tree), blocks, and cells
# that are not PLACED on their row's site grid stay where they are. The
# strongest of the given masters that finds an opening is used. In trial
# E24 (runs/eco-rounds.rst) the revision's first round put 238 detour
# buffers 0.0 to 37.4 um from their drivers' centres (median 1.2 um),
# shifting 470 cells, and the revision passed sign-off's transition check.
# The legalizer (flow/eco_route.tcl) keeps them where they are.
proc eco_cell_on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
# The openings a row offers a cell of the given width within [lo, hi]: each
# is {cost x moves row}, moves a list of {inst new_x}, cost the distance
# from (x, y) in dbu.
proc eco_row_openings {row occupants x y lo hi width} {
    set rbox [$row getBBox]
    set ry [$rbox yMin]
    set site [[$row getSite] getWidth]
    set rx0 [$rbox xMin]
    set rx1 [$rbox xMax]
    set dy [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y)}]
    set up [expr {$rx0 + ((max($lo, $rx0) - $rx0 + $site - 1) / $site) * $site}]
    set down [expr {$rx0 + ((min($hi, $rx1) - $rx0) / $site) * $site}]
    # segments between cells that stay
    set segments {}
    set start $up
    set cells {}
    foreach item [lsort -integer -index 0 $occupants] {
        lassign $item a b other
        set box [$other getBBox]
        if {[$box yMax] <= $ry || [$box yMin] >= [$rbox yMax]} continue
        set movable [expr {$a >= $lo && $b <= $hi && ![[$other getMaster] isBlock] \
            && [$other getPlacementStatus] eq "PLACED" && [$box yMin] == $ry \
            && ($a - $rx0) % $site == 0 && ![eco_cell_on_clock $other]}]
        if {$movable} {
            lappend cells [list $a $b $other]
            continue
        }
        set end [expr {$rx0 + ((min($a, $rx1) - $rx0) / $site) * $site}]
        if {$end > $start} { lappend segments [list $start $end $cells] }
        set start [expr {max($start, $rx0 + ((max($b, $rx0) - $rx0 + $site - 1) / $site) * $site)}]
        set cells {}
    }
    if {$down > $start} { lappend segments [list $start $down $cells] }
    set openings {}
    foreach segment $segments {
        lassign $segment s e cells
        set n [llength $cells]
        set gaps {}
        set previous $s
        foreach cell $cells {
            lassign $cell a b
            lappend gaps [expr {$a - $previous}]
            set previous $b
        }
        lappend gaps [expr {$e - $previous}]
        set total 0
        foreach g $gaps { incr total $g }
        if {$total < $width} continue
        for {set k 0} {$k <= $n} {incr k} {
            set need [expr {$width - [lindex $gaps $k]}]
            set slack_left 0
            for {set j 0} {$j < $k} {incr j} { incr slack_left [lindex $gaps $j] }
            set slack_right [expr {$total - $slack_left - [lindex $gaps $k]}]
            set moves {}
            set gap_start [expr {$k > 0 ? [lindex $cells [expr {$k - 1}] 1] : $s}]
            set gap_end [expr {$k < $n ? [lindex $cells $k 0] : $e}]
            if {$need > 0} {
                if {$slack_left + $slack_right < $need} continue
                set shift_right [expr {min($need, $slack_right)}]
                set shift_left [expr {$need - $shift_right}]
                set shift $shift_right
                for {set j $k} {$j < $n && $shift > 0} {incr j} {
                    lassign [lindex $cells $j] a b other
                    lappend moves [list $other [expr {$a + $shift}]]
                    if {$j == $k} { set gap_end [expr {$a + $shift}] }
                    set shift [expr {max(0, $shift - [lindex $gaps [expr {$j + 1}]])}]
                }
                set shift $shift_left
                for {set j [expr {$k - 1}]} {$j >= 0 && $shift > 0} {incr j -1} {
                    lassign [lindex $cells $j] a b other
                    lappend moves [list $other [expr {$a - $shift}]]
                    if {$j == $k - 1} { set gap_start [expr {$b - $shift}] }
                    set shift [expr {max(0, $shift - [lindex $gaps $j])}]
                }
            }
            # the cell's place in the opening nearest x
            set want [expr {$rx0 + (($x - $width / 2 - $rx0) / $site) * $site}]
            set place [expr {min(max($want, $gap_start), $gap_end - $width)}]
            set cost [expr {abs($place + $width / 2 - $x) + $dy}]
            lappend openings [list $cost $place $moves $row]
        }
    }
    return $openings
}
# The best opening for one of the masters, strongest first: {master place
# row moves}, or an empty list when none lies within the limit. A cell given
# as exclude is not counted as an occupant (the cell being placed again).
# The rows searched are those within rows_around rows of y (three above and
# three below unless set).
proc eco_find_opening {x y masters {limit_um 40} {exclude ""} {rows_around 3}} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set lo [expr {$x - $limit}]
    set hi [expr {$x + $limit}]
    set rows {}
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        if {abs(([$box yMin] + [$box yMax]) / 2 - $y) > $rows_around * [$box dy]} continue
        lappend rows $row
        set row_height [$box dy]
    }
    set occupants {}
    foreach other [$block getInsts] {
        if {$other eq $exclude} continue
        set box [$other getBBox]
        if {[$box xMax] <= $lo || [$box xMin] >= $hi} continue
        if {[$box yMax] < $y - ($rows_around + 1) * $row_height || [$box yMin] > $y + ($rows_around + 1) * $row_height} continue
        lappend occupants [list [$box xMin] [$box xMax] $other]
    }
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        set best {}
        foreach row $rows {
            foreach opening [eco_row_openings $row $occupants $x $y $lo $hi [$master getWidth]] {
                if {[lindex $opening 0] > $limit} continue
                if {![llength $best] || [lindex $opening 0] < [lindex $best 0] \
                    || ([lindex $opening 0] == [lindex $best 0] && [llength [lindex $opening 2]] < [llength [lindex $best 2]])} {
                    set best $opening
                }
            }
        }
        if {[llength $best]} {
            lassign $best cost place moves row
            return [list $name $place $row $moves]
        }
    }
    return {}
}
# Shifts the cells of an opening and puts the cell into it.
proc eco_take_opening {inst opening} {
    lassign $opening name place row moves
    set ry [[$row getBBox] yMin]
    foreach move $moves {
        lassign $move other new_x
        $other setLocation $new_x $ry
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $place $ry
    $inst setPlacementStatus PLACED
    return [llength $moves]
}
# A new buffer on a net, put beside the driver's centre (x, y) in dbu, of the
# strongest of the masters that finds an opening; the legalizer places it
# when none does. It is recorded in ::eco_beside for flow/eco_route.tcl.
proc eco_buffer_beside {sta_net x y masters buffer_name net_name} {
    if {![info exists ::eco_beside]} {
        set ::eco_beside [dict create]
    }
    set opening [eco_find_opening $x $y $masters]
    set master [expr {[llength $opening] ? [lindex $opening 0] : [lindex $masters 0]}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net $sta_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name $net_name]]
    if {![llength $opening]} {
        utl::warn FLW 931 [format "No opening within 40 um of (%.2f, %.2f) for %s; the legalizer places it." \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$buffer getName]]
        return $buffer
    }
    set shifted [eco_take_opening $buffer $opening]
    set box [$buffer getBBox]
    dict set ::eco_beside [$buffer getName] [list $x $y $master]
    utl::info FLW 932 [format "%s (%s) placed %.1f um from its driver, %d cells shifted." [$buffer getName] $master \
        [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / 1000.0}] $shifted]
    return $buffer
}

# DRIVERS OF DETOURED NETS
# repair_design plans its sizes and buffers on each net's Steiner tree, so a
# net whose route detours keeps its slew: in run runI lane 0's interleaver
# gate _07152_ (sg13g2_o21ai_1, the kit's only drive) drove 161 fF of routed
# wire to one input 171 um away, 2.46 ns on sign-off's extraction against
# 1.2 ns, after both rounds' repair (trial E10). The pins still over their
# limit after repair_design are read from the timer on sign-off's
# extraction; each net with such a pin gets a buffer beside its driver that
# drives the whole net (OPENINGS above: an sg13g2_buf_4, or an sg13g2_buf_2
# where only that finds an opening; the kit's slow Liberty gives the
# sg13g2_buf_2 0.69 ns of rise transition into 216 fF at 0.097 ns of input
# slew, the sg13g2_nand4_1 1.17 ns of fall into 65 fF), and a driver that is
# a buffer already is made the kit's strongest that finds room. The report
# is parsed line by line, and a line that is not understood stops the stage.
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
    set swaps {}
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
                lappend swaps [list $inst $master $net_name]
            }
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr buffered
        eco_buffer_beside $sta_net $x $y {sg13g2_buf_4 sg13g2_buf_2} \
            ${prefix}_slew$buffered ${prefix}_slew_net$buffered
        utl::info FLW 965 "Slew: $net_name gets a buffer beside its driver [$inst getName] ($master)."
    }
    # A buffer that drives such a net is made the strongest that finds an
    # opening where it stands (OPENINGS above), after every insertion: the
    # estimator counts a master swapped through the database as a pending
    # change, and the next insert_buffer then stops with EST-0104 (trial
    # E24's second revision round). The caller reads the parasitics again
    # when this returns a count above zero.
    foreach swap $swaps {
        lassign $swap inst master net_name
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set opening [eco_find_opening $x $y {sg13g2_buf_16 sg13g2_buf_8} 40 $inst]
        if {![llength $opening] || [lindex $opening 0] eq $master} {
            utl::info FLW 965 "Slew: [$inst getName] ($master) drives $net_name and finds no opening for a larger size."
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $opening 0]]
        eco_take_opening $inst $opening
        if {![info exists ::eco_beside]} {
            set ::eco_beside [dict create]
        }
        dict set ::eco_beside [$inst getName] [list $x $y [lindex $opening 0]]
        incr resized
        utl::info FLW 965 "Slew: [$inst getName] $master made [lindex $opening 0] for $net_name."
    }
    utl::info FLW 966 "Slew: $buffered nets buffered at their driver, $resized buffers made stronger."
    return $resized
}

# DRIVERS ON FAILING PATHS
# repair_timing cannot buffer on a routed net here: every attempt fails with
# RSZ-0075, since no tree can be built from the global routes (RSZ-0074 on a
# probe with routes built afresh). A gate of the kit's only drive on a failing
# path therefore keeps its load: in trial E10, lane 1's coder 15 sg13g2_nand3b_1
# drove 50 fF in 0.66 ns and an sg13g2_a22oi_1 47 fF in 0.47 ns. In each
# round each gate on a failing path (not a buffer, not on a clock net) with
# no larger size of its function and over 25 fF of load (50 fF from a drive
# of 2) on sign-off's extraction gets a buffer beside it (OPENINGS above)
# that takes its whole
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
            eco_buffer_beside $net $x $y {sg13g2_buf_4 sg13g2_buf_2} \
                ${prefix}_split$::eco_split_count ${prefix}_split_net$::eco_split_count
            utl::info FLW 967 [format "Failing path: %s (%s, %.1f fF) gets a buffer beside it." \
                [get_full_name $inst] [get_name $cell] [expr {$load * 1e15}]]
        }
    }
    utl::info FLW 968 "Paths within $slack_max ns of failing: $split_buffers drivers buffered."
    return $split_buffers
}

# CLOCK TRUNK, BRANCHES AND TAPS
# core_clk enters at the southwest corner. A trunk of strong buffers takes it
# to the middle of the core, one branch runs to each row of the floorplan (the
# south band and the three lane strips), and each branch drives one tap per
# quarter of the core width. The tree builder makes only the leaves below the
# taps and below the clock gates. cfg_clk gets a trunk of its own to one tap
# in the south band. Sinks, gates and macros are found by query. The file is
# sourced inside a flow hook, so its state lives in a namespace.
namespace eval clock_trunk {
variable trunk_cell sg13g2_buf_16
variable delay_cell sg13g2_buf_4
variable trunk_step 450.0
variable columns 4
variable south_band 160.0
variable macro_halo 30.0 ;# MACRO_PLACE_HALO, which the flow clears before this stage
variable large_gate_fanout 32
variable lane_gate_fanout 256
variable trunk_nets {}
variable tree_roots {}
variable register_roots [dict create]
variable register_sinks [dict create]
variable tile_gated [dict create]

set block [ord::get_db_block]
set core [$block getCoreArea]
variable core_left [ord::dbu_to_microns [$core xMin]]
variable core_bottom [ord::dbu_to_microns [$core yMin]]
variable core_right [ord::dbu_to_microns [$core xMax]]
variable core_top [ord::dbu_to_microns [$core yMax]]

# HELPERS
proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [inst_point [$iterm getInst]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A buffer placed over an SRAM would be legalized far away, so a point inside
# a macro's halo moves below the macro, or above it at the south edge.
proc free_point {x y} {
    variable core_bottom
    variable macro_halo
    set halo_x $macro_halo
    set halo_y $macro_halo
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[microns [$box xMin]] - $halo_x}]
        set right [expr {[microns [$box xMax]] + $halo_x}]
        set bottom [expr {[microns [$box yMin]] - $halo_y}]
        set top [expr {[microns [$box yMax]] + $halo_y}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set y [expr {$bottom - 5.0 > $core_bottom ? $bottom - 5.0 : $top + 5.0}]
        }
    }
    list $x $y
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Moves the given loads of a net behind a new buffer and returns the new net.
# The flow reads the design flat, so the buffer is made in the database
# directly; insert_buffer moved only part of a load list that spans modules.
proc buffer_loads {net loads cell point name {wide 1}} {
    variable trunk_nets
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    if {$buffer eq "NULL"} {
        utl::error FLW 919 "Clock buffer $name could not be made: the name is taken."
    }
    lassign [free_point {*}$point] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    if {$wide} {
        lappend trunk_nets [$output getName]
    }
    return $output
}

# A buffer at the start, then one every trunk_step um along an L-shaped path,
# east first
proc trunk_points {from to} {
    variable trunk_step
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $trunk_step)))}]
    set points [list $from]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / $count}]
        if {$along <= abs($x1 - $x0)} {
            lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
        } else {
            set rest [expr {$along - abs($x1 - $x0)}]
            lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
        }
    }
    return $points
}

proc trunk {net points stem} {
    variable trunk_cell
    set index 0
    foreach point $points {
        set net [buffer_loads $net [loads_of $net] $trunk_cell $point ${stem}_$index]
        incr index
    }
    return $net
}

proc port_point {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMax]]
}

proc tile_of {point} {
    variable core_left
    variable core_bottom
    variable south_band
    variable strip_height
    variable column_width
    variable columns
    variable rows
    lassign $point x y
    set row [expr {$y < $core_bottom + $south_band ? 0 : 1 + int(($y - $core_bottom - $south_band) / $strip_height)}]
    set column [expr {int(($x - $core_left) / $column_width)}]
    list [expr {min(max($row, 0), $rows - 1)}] [expr {min(max($column, 0), $columns - 1)}]
}

proc gate_fanout {gate} {
    llength [loads_of [[$gate findITerm GCLK] getNet]]
}

# ROWS AND COLUMNS
set lanes 0
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
        incr lanes
    }
}
variable strip_height [expr {($core_top - $core_bottom - $south_band) / $lanes}]
variable rows [expr {$lanes + 1}]
variable column_width [expr {($core_right - $core_left) / $columns}]

# GATES WHOSE REGISTERS LIE APART
# The placer puts a gate's registers beside the logic that reads them, and
# some gates' registers end up in groups far apart: each lane's descriptor
# gate has 53 registers at the east end of its strip and four (last_plane)
# 1,500 um west of them, and most coders' word gates have three registers
# (word_slot) some hundreds of um from the other eight (run runH, 71 gates
# with groups more than 300 um apart). One leaf across such a gap gives
# those clock pins a long wire, slow edges and a late arrival (the clock pins
# at 171 ps of runD were word_slot registers on a 1,100 um leaf), and the
# tree builder moves such a gate to the middle of all its registers, or
# clones it and leaves the clone's net without a tree (runH). So each group
# but the largest gets a copy of its gate, with the same inputs, at the
# group's centre. Copies of a clock gate are equal to it in every cycle: the
# same clock, enable and test enable reach each copy's latch.
variable split_gap 300.0

proc register_groups {iterms gap} {
    set count [llength $iterms]
    set points [lmap iterm $iterms {inst_point [$iterm getInst]}]
    set label {}
    for {set i 0} {$i < $count} {incr i} {
        lappend label $i
    }
    # single linkage on Manhattan distance
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $points $i] xi yi
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $points $j] xj yj
                if {abs($xi - $xj) + abs($yi - $yj) > $gap} continue
                set a [lindex $label $i]
                set b [lindex $label $j]
                if {$a != $b} {
                    set low [expr {min($a, $b)}]
                    lset label $i $low
                    lset label $j $low
                    set changed 1
                }
            }
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict lappend groups [lindex $label $i] [lindex $iterms $i]
    }
    lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]
}

set gate_copies 0
set split_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set loads [loads_of [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] < 2 || [llength $loads] > $lane_gate_fanout} continue
    set groups [register_groups $loads $split_gap]
    if {[llength $groups] < 2 || [llength [lindex $groups 1]] < 2} continue
    incr split_gates
    foreach group [lrange $groups 1 end] {
        # A copy driving one register has no tree below it and runs early
        # (two such registers at 1.83 ns against 2.07 ns of the rest, trial
        # E6): a register alone stays on its gate's leaf.
        if {[llength $group] < 2} continue
        set name clock_split_$gate_copies
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        if {$copy eq "NULL"} {
            utl::error FLW 980 "Clock gate copy $name could not be made: the name is taken."
        }
        lassign [free_point {*}[centroid $group]] x y
        $copy setLocation [dbu $x] [dbu $y]
        $copy setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 981 "Clock gate [$inst getName] has nothing on $pin."
            }
            [$copy findITerm $pin] connect $net
        }
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        [$copy findITerm GCLK] connect $output
        incr gate_copies
    }
}
global_connect
utl::info FLW 982 "Clock gates with registers more than $split_gap um apart: $split_gates, given $gate_copies copies."

# SINKS OF core_clk
# The port net reaches the ungated registers, the SRAM clock pins and the
# clock gates. Gates with large trees hang on the branches, one level above
# the taps, and a lane gate's registers spread over its whole strip, so its
# branch gets taps of its own.
set core_net [[$block findBTerm core_clk] getNet]
set tiles [dict create]
set macro_sinks [dict create]
set row_gates [dict create]
set lane_gates {}
foreach iterm [loads_of $core_net] {
    set inst [$iterm getInst]
    set tile [tile_of [inst_point $inst]]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set fanout [gate_fanout $inst]
        if {$fanout > $lane_gate_fanout} {
            set row [lindex [tile_of [centroid [loads_of [[$inst findITerm GCLK] getNet]]]] 0]
            dict lappend row_gates $row $iterm
            lappend lane_gates $inst
        } elseif {$fanout > $large_gate_fanout} {
            dict lappend row_gates [lindex $tile 0] $iterm
        } else {
            dict lappend tiles $tile $iterm
            dict lappend tile_gated $tile {*}[loads_of [[$inst findITerm GCLK] getNet]]
        }
    } elseif {[[$inst getMaster] isBlock]} {
        dict lappend tiles $tile $iterm
        dict lappend macro_sinks $tile $iterm
    } else {
        dict lappend tiles $tile $iterm
        dict lappend register_sinks $tile $iterm
    }
}

# ROW BRANCH POINTS
set branch_points {}
for {set row 0} {$row < $rows} {incr row} {
    set members {}
    dict for {tile loads} $tiles {
        if {[lindex $tile 0] == $row} {
            lappend members {*}$loads
        }
    }
    set x [expr {($core_left + $core_right) / 2}]
    if {$row == 0 || ![llength $members]} {
        set y [expr {$core_bottom + $south_band / 2}]
    } else {
        set y [lindex [centroid $members] 1]
    }
    lappend branch_points [list $x $y]
}
set ys [lsort -real [lmap point $branch_points {lindex $point 1}]]
set center [list [expr {($core_left + $core_right) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]

# TRUNK
lappend trunk_nets [$core_net getName]
set trunk_net [trunk $core_net [trunk_points [port_point core_clk] $center] clock_trunk]

# BRANCHES AND TAPS
# Ungated registers and SRAM clock pins sit behind a buffer of their own at
# each tap, so that they can be delayed to the gated registers once the tree
# is built.
for {set row 0} {$row < $rows} {incr row} {
    set row_loads {}
    dict for {tile loads} $tiles {
        if {[lindex $tile 0] == $row} {
            lappend row_loads {*}$loads
        }
    }
    if {[dict exists $row_gates $row]} {
        lappend row_loads {*}[dict get $row_gates $row]
    }
    if {![llength $row_loads]} continue
    set branch_net [buffer_loads $trunk_net $row_loads $trunk_cell [lindex $branch_points $row] clock_branch_$row]

    for {set column 0} {$column < $columns} {incr column} {
        set tile [list $row $column]
        if {![dict exists $tiles $tile]} continue
        set loads [dict get $tiles $tile]
        set tap_net [buffer_loads $branch_net $loads $trunk_cell [centroid $loads] clock_tap_${row}_$column]
        lappend tree_roots [$tap_net getName]
        if {[dict exists $register_sinks $tile]} {
            set registers [dict get $register_sinks $tile]
            set register_net [buffer_loads $tap_net $registers $trunk_cell [centroid $registers] \
                clock_registers_${row}_$column 0]
            dict set register_roots $tile [$register_net getName]
            lappend tree_roots [$register_net getName]
        }
        if {[dict exists $macro_sinks $tile]} {
            set by_macro [dict create]
            foreach iterm [dict get $macro_sinks $tile] {
                dict lappend by_macro [$iterm getInst] $iterm
            }
            dict for {macro pins} $by_macro {
                set name clock_macro_[llength [dict keys $register_roots]]
                set macro_net [buffer_loads $tap_net $pins $delay_cell [inst_point $macro] $name 0]
                dict set register_roots $name [$macro_net getName]
                dict set register_sinks $name $pins
            }
        }
    }

    # LARGE GATES
    # Each gets a buffer of its own ahead of its enable cell, so that its
    # registers can be balanced like a tap's. A strong buffer behind the gate
    # made its registers 0.4 ns later still (trial trunk4).
    if {[dict exists $row_gates $row]} {
        foreach iterm [dict get $row_gates $row] {
            set gate [$iterm getInst]
            if {[lsearch -exact $lane_gates $gate] >= 0} continue
            set name clock_gate_[llength [dict keys $register_roots]]
            set gate_net [buffer_loads $branch_net [list $iterm] $delay_cell [inst_point $gate] $name 0]
            dict set register_roots $name [$gate_net getName]
            dict set register_sinks $name [loads_of [[$gate findITerm GCLK] getNet]]
        }
    }
}

# LANE GATE TAPS
# A strong buffer beside each lane gate drives one tap per column.
foreach gate $lane_gates {
    set row [lindex [tile_of [centroid [loads_of [[$gate findITerm GCLK] getNet]]]] 0]
    set point [free_point {*}[lindex $branch_points $row]]
    $gate setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
    set gated [[$gate findITerm GCLK] getNet]
    set gated_loads [loads_of $gated]
    set lane_net [buffer_loads $gated $gated_loads $trunk_cell $point clock_lane_$row]
    set by_column [dict create]
    foreach iterm $gated_loads {
        dict lappend by_column [lindex [tile_of [inst_point [$iterm getInst]]] 1] $iterm
    }
    dict for {column loads} $by_column {
        set tap_net [buffer_loads $lane_net $loads $trunk_cell [centroid $loads] clock_lane_tap_${row}_$column]
        lappend tree_roots [$tap_net getName]
    }
}

# GATED NETS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [lsearch -exact $lane_gates $inst] >= 0} continue
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
}

# cfg_clk TRUNK
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_loads [loads_of $cfg_net]
lappend trunk_nets [$cfg_net getName]
set cfg_tap [trunk $cfg_net [trunk_points [port_point cfg_clk] [centroid $cfg_loads]] cfg_clock_trunk]
set cfg_root [buffer_loads $cfg_tap $cfg_loads $delay_cell [centroid $cfg_loads] cfg_clock_registers 0]
dict set register_roots cfg [$cfg_root getName]
dict set register_sinks cfg $cfg_loads
lappend tree_roots [$cfg_root getName]

# WIDE WIRES
# Trunk, branch and tap nets take twice the width and spacing on Metal4 and
# Metal5, which halves their resistance.
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set trunk_nets [lsort -unique $trunk_nets]
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
global_connect
utl::info FLW 960 "Clock trunk: [llength $trunk_nets] wide nets, [llength $tree_roots] tree roots,\
    [llength $lane_gates] lane gates, [llength [join [dict values $row_gates]]] gates on branches."

# BALANCE
# Once the leaves are built, each tap's ungated registers and cfg_clk's
# registers are delayed to the mean arrival of the gated registers, one
# buffer at a time behind their root buffer.
proc mean_arrival {iterms arrivals} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        if {[dict exists $arrivals $iterm]} {
            set sum [expr {$sum + [dict get $arrivals $iterm]}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    expr {$sum / $count}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
}

proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} continue
        dict set arrivals [lindex [sta::sta_to_db_pin $pin] 0] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Taps whose gated registers arrive early are delayed as a whole, ahead of
# the tap buffer, to the mean of all gated registers. Their ungated groups
# follow in the balance below.
proc balance_taps {stage_delay} {
    variable tile_gated
    variable register_sinks
    variable delay_cell
    set arrivals [register_arrivals]
    set direct [dict create]
    foreach iterm [join [dict values $register_sinks]] {
        dict set direct $iterm 1
    }
    set gated {}
    dict for {iterm arrival} $arrivals {
        if {![dict exists $direct $iterm]} {
            lappend gated $iterm
        }
    }
    set target [mean_arrival $gated $arrivals]
    set added 0
    set block [ord::get_db_block]
    dict for {tile registers} $tile_gated {
        set late [mean_arrival $registers $arrivals]
        if {$late eq ""} continue
        set stages [expr {int(floor(($target - $late) / $stage_delay + 0.5))}]
        lassign $tile row column
        set tap [$block findInst clock_tap_${row}_$column]
        set input [$tap findITerm A]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set net [buffer_loads [$input getNet] [list $input] $delay_cell [inst_point $tap] \
                clock_tap_delay_${row}_${column}_$stage 0]
            set input [[driver_of $net] getInst]
            set input [$input findITerm A]
            incr added
        }
        utl::info FLW 962 [format "Clock tap %s: gated registers at %.3f ns against %.3f ns, %d stages." \
            $tile $late $target [expr {max($stages, 0)}]]
    }
    global_connect
    return $added
}

proc balance {stage_delay} {
    variable register_roots
    variable register_sinks
    variable delay_cell
    set direct [dict create]
    foreach iterm [join [dict values $register_sinks]] {
        dict set direct $iterm 1
    }
    set arrivals [dict create]
    set gated {}
    foreach pin [all_registers -clock_pins] {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        dict set arrivals $iterm [get_property $pin arrival_max_rise]
        if {[get_name $clocks] eq "core_clk" && ![dict exists $direct $iterm]} {
            lappend gated $iterm
        }
    }
    set target [mean_arrival $gated $arrivals]
    set added 0
    dict for {tile root_name} $register_roots {
        set late [mean_arrival [dict get $register_sinks $tile] $arrivals]
        if {$late eq ""} continue
        set stages [expr {int(floor(($target - $late) / $stage_delay + 0.5))}]
        set root [[ord::get_db_block] findNet $root_name]
        set point [inst_point [[driver_of $root] getInst]]
        # A later pass numbers its buffers on from the earlier passes' ones
        set index 0
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name clock_balance_[string map {" " _} $tile]
            while {[[ord::get_db_block] findInst ${name}_$index] ne "NULL"} {
                incr index
            }
            buffer_loads $root [loads_of $root] $delay_cell $point ${name}_$index 0
            incr added
        }
        utl::info FLW 961 [format "Clock balance %s: %.3f ns against %.3f ns, %d stages." $tile $late $target $stages]
    }
    global_connect
    return $added
}

# GATES THAT THE TREE BUILDER MOVED OR CLONED
# Before it builds, the tree builder moves every clock gate that drives one of
# its root nets to the middle of that gate's registers, and where the
# registers lie in groups a long wire apart it clones the gate for each
# further group (TritonCTS, cloneClockGaters). A large gate's buffer, which
# the trunk put beside the gate, then lies far from it, and a clone hangs on
# that buffer's net too. In run runH lane 0's descriptor gate moved 720 um
# west of its buffer (a sg13g2_buf_4 then drove 0.19 pF with 0.31 ns of
# slew), and a clone of lane 1's descriptor gate, 1,450 um west of the gate's
# buffer, drove four registers with no tree; on sign-off's extraction those
# registers were the latest (2.770 ns) and the earliest (1.890 ns) of
# core_clk's 7,614 sinks. Here each large gate's buffer moves beside its
# gate, and each clone gets a buffer of its own beside it, on the same
# branch, with its registers as a balance group of their own.
proc follow_moved_gates {} {
    variable register_roots
    variable register_sinks
    variable delay_cell
    set block [ord::get_db_block]
    set moved 0
    set cloned 0
    dict for {group root_name} $register_roots {
        if {![string match clock_gate_* $group]} continue
        set root [$block findNet $root_name]
        if {$root eq "NULL"} {
            utl::error FLW 976 "Clock gate group $group has no net $root_name."
        }
        set buffer [[driver_of $root] getInst]
        set original ""
        set clones {}
        foreach iterm [loads_of $root] {
            set inst [$iterm getInst]
            if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
            if {[string match clone_* [$inst getName]]} {
                lappend clones $iterm
            } else {
                set original $iterm
            }
        }
        if {$original eq ""} {
            utl::error FLW 977 "Clock gate group $group has no gate of its own on $root_name."
        }
        lassign [free_point {*}[inst_point [$original getInst]]] x y
        $buffer setLocation [dbu $x] [dbu $y]
        incr moved
        set branch [[$buffer findITerm A] getNet]
        foreach iterm $clones {
            set clone [$iterm getInst]
            set name ${group}_clone_$cloned
            set clone_root [buffer_loads $branch [list $iterm] $delay_cell [inst_point $clone] $name 0]
            set clone_registers [loads_of [[$clone findITerm GCLK] getNet]]
            dict set register_roots $name [$clone_root getName]
            dict set register_sinks $name $clone_registers
            set kept {}
            foreach sink [dict get $register_sinks $group] {
                if {[lsearch -exact $clone_registers $sink] < 0} {
                    lappend kept $sink
                }
            }
            dict set register_sinks $group $kept
            incr cloned
            utl::info FLW 978 "Clock gate clone [$clone getName] has a buffer of its own ($name) and\
                [llength $clone_registers] registers balanced apart."
        }
    }
    global_connect
    utl::info FLW 979 "Clock gate buffers moved beside their gates: $moved; clones given a buffer: $cloned."
}

# GATE TREE ROOTS
# The tree builder moves a clock gate towards the middle of its registers but
# can leave the root buffer of the gate's own tree where the gate stood, so
# the gate, whose one drive is the kit's weakest, drives a long wire: 256 um,
# 0.91 ns of slew and 3.33 ns of insertion on lane 1 coder 0's byte clock in
# run runY. A root buffer further than the given distance from its gate is
# put beside the gate, and detailed placement legalizes it later.
proc pull_gate_roots {distance} {
    set block [ord::get_db_block]
    set pulled 0
    set worst 0.0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads [loads_of $net]
        if {[llength $loads] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {![string match clkbuf_* [$root getName]]} continue
        lassign [inst_point $inst] gate_x gate_y
        lassign [inst_point $root] root_x root_y
        set gap [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
        if {$gap <= $distance} continue
        set worst [expr {max($worst, $gap)}]
        lassign [free_point $gate_x $gate_y] x y
        $root setLocation [dbu $x] [dbu $y]
        incr pulled
    }
    utl::info FLW 953 [format "Clock gate tree roots over %.0f um from their gate: %d put beside it (furthest %.0f um)." \
        $distance $pulled $worst]
}
}

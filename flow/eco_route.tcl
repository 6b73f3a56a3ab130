# LEGALIZATION
# Sourced by flow/eco.tcl and eco/revision.tcl after their repair, with the
# cell record of the routed database in ::eco_before and a name for the
# reports in ::eco_name. Cells that repair left alone are locked, so that
# only new and resized cells move; they are released again afterwards. No
# padding: the routed database has cells that abut (antenna diodes placed at
# global routing), and a locked cell that breaks the padding stops the placer
# (DPL-0033).
set block [ord::get_db_block]

# ANTENNA DIODES AT THE SRAMS
# A pin at an SRAM that the round put on a new net, such as the input of a
# buffer beside an SRAM output, gets its diode here (flow/sram_diodes.tcl),
# and is legalized with the round's other new cells.
source [file join [file dirname [info script]] sram_diodes.tcl]
place_sram_diodes ${::eco_name}_sram_diode

set locked {}
# Buffers that the rules put into openings beside their drivers
# (flow/eco_rules.tcl, OPENINGS) are locked too where they are. One that
# repair has resized since gets a new opening for its present master first,
# before the other cells are locked, so that they can still be shifted, or
# goes back to the master it was placed with, whose opening it still holds.
if {[info exists ::eco_beside]} {
    set reopened 0
    dict for {name record} $::eco_beside {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $record x y master
        if {[[$inst getMaster] getName] ne $master} {
            set opening [eco_find_opening $x $y [list [[$inst getMaster] getName]] 40 $inst]
            if {[llength $opening]} {
                eco_take_opening $inst $opening
                incr reopened
            } else {
                # its own opening still takes the master it was placed with
                utl::warn FLW 933 "$name ([[$inst getMaster] getName]) finds no opening beside its driver and goes back to $master."
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    utl::info FLW 934 "[dict size $::eco_beside] buffers in openings beside their drivers, $reopened given new ones."
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name]} continue
    if {[lindex [dict get $::eco_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
# Where each cell that the legalizer may move stood before it.
set unplaced [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set unplaced [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# FAR MOVES
# In the revision's last round (::eco_replace_far), a new or resized cell
# that the legalizer moved more than 20 um from where repair put it goes
# into an opening within 40 um of that place instead, or within 80 um where
# none is nearer, in the rows within the same distance (10 or 20 rows
# either way; flow/eco_rules.tcl, OPENINGS), with its own master; a
# buffer may take a smaller buffer down to sg13g2_buf_2 (0.69 ns into
# 216 fF at slow) where only that finds an opening. In trial E25 the last round's
# repair_design put wire12208 (sg13g2_buf_4) on lane 0's interleaver net
# _01525_ between _07001_ and _07006_, and the legalizer set it 160 um west
# of its driver: 0.950 ns at slow against 0.8 ns, where the round's own view
# had read no miss before legalization. The last round has no later
# extraction to repair such a net.
if {[info exists ::eco_replace_far] && $::eco_replace_far} {
    set far 0
    set placed_again 0
    set far_limit [ord::microns_to_dbu 20]
    dict for {name xy} $unplaced {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $xy x y
        set box [$inst getBBox]
        set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$dx + $dy <= $far_limit} continue
        incr far
        # a buffer may take a smaller buffer's opening, down to sg13g2_buf_2
        set master [[$inst getMaster] getName]
        set masters [list $master]
        if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
            foreach smaller {8 4 2} {
                if {$smaller < $drive} {
                    lappend masters sg13g2_buf_$smaller
                }
            }
        }
        set opening {}
        foreach limit {40 80} {
            set opening [eco_find_opening $x $y $masters $limit $inst [expr {$limit / 4}]]
            if {[llength $opening]} break
        }
        if {![llength $opening]} {
            utl::warn FLW 935 [format "%s (%s) stays %.1f um from where repair put it: no opening within 80 um." \
                $name $master [expr {($dx + $dy) / 1000.0}]]
            continue
        }
        if {[lindex $opening 0] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $opening 0]]
        }
        set shifted [eco_take_opening $inst $opening]
        set box [$inst getBBox]
        incr placed_again
        utl::info FLW 936 [format "%s (%s, was %s), moved %.1f um by the legalizer, placed %.1f um from where repair put it, %d cells shifted." \
            $name [[$inst getMaster] getName] $master [expr {($dx + $dy) / 1000.0}] \
            [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / 1000.0}] $shifted]
    }
    utl::info FLW 937 "$far cells moved over 20 um by the legalizer, $placed_again of them placed again in openings."
}
utl::info FLW 990 "Placement violations [check_placement -verbose]."
report_sram_diodes

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wire, so that the
# router connects it again to the pins as they are now. A cell whose master,
# place and orientation are unchanged, and whose connections alone changed
# (a load behind a new buffer, a register on a new clock net), gives up only
# the nets of the pins that changed, the net each pin left and the net it
# joined: its other nets keep their routed wires, and their extraction.
proc eco_destroy_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}
proc eco_touch_net {touched_name net} {
    upvar $touched_name touched
    if {$net eq "NULL" || [$net isSpecial]} return
    dict set touched [$net getName] $net
}
set touched [dict create]
set changed 0
set rewired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [eco_cell_state $inst]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} continue
    incr changed
    if {[dict exists $::eco_before $name] && [lrange [dict get $::eco_before $name] 0 3] eq [lrange $now 0 3]} {
        incr rewired
        foreach old [lindex [dict get $::eco_before $name] 4] new [lindex $now 4] {
            if {$old eq $new} continue
            foreach pin [list $old $new] {
                set net_name [string range $pin [expr {[string first = $pin] + 1}] end]
                if {$net_name ne "-"} {
                    eco_touch_net touched [$block findNet $net_name]
                }
            }
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        eco_touch_net touched [$iterm getNet]
    }
}
set removed 0
foreach name [dict keys $::eco_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set destroyed 0
dict for {name net} $touched {
    incr destroyed [eco_destroy_wire $net]
}
utl::info FLW 991 "$::eco_name changed $changed cells ($rewired in their connections alone) and removed $removed; $destroyed of [dict size $touched] touched nets lost their wires."
if {$removed} {
    utl::error FLW 992 "$::eco_name removed cells, whose nets this script does not track."
}

# GLOBAL ROUTE OF THE TOUCHED NETS
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::eco_name.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_${::eco_name}_grt.odb

# DETAILED ROUTE
# A pin beside a new or moved cell can lose its access point although its
# own net is untouched (DRT-1231). That net then loses its wire too, and the
# router starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/${::eco_name}_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
proc eco_detailed_route {route_args} {
    set block [ord::get_db_block]
    set command [list detailed_route {*}$route_args]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {![catch {tee -variable output $command} message]} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error $message
        }
        set net [$iterm getNet]
        eco_destroy_wire $net
        utl::warn FLW 994 "Pin $pin had no access point; net [$net getName] is routed again."
    }
    utl::error FLW 995 "Detailed routing failed on pin access four times."
}
eco_detailed_route $route_args

# Rerouted long nets can break the antenna rule again. repair_antennas
# reports success even when it found nothing, so check_antennas decides.
# The first of two rounds leaves this to the second (::eco_antenna_repair
# 0): the second round's router runs anyway, its check covers the whole
# design, and each repair here costs a whole detailed route (about 9 minutes
# at eight threads in run runI's stage).
set antenna_rounds [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? \
    $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 3}]
if {[info exists ::eco_antenna_repair] && !$::eco_antenna_repair} {
    set antenna_rounds 0
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    eco_detailed_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${::eco_name}_antennas.log
if {![design_is_routed]} {
    utl::error FLW 996 "$::eco_name left unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 997 "$::eco_name database written: $::env(RESULTS_DIR)/6_1_fill.odb."

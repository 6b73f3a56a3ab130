# ANTENNA DIODES AT THE SRAMS
# Sourced by flow/grt_diodes.tcl at the end of global routing, and by
# flow/eco_route.tcl in every post-route round before legalization.
#
# An SRAM input's gate carries the macro's own wire as well as the wire
# routed to it: the kit's SRAM views give each input up to 45 times its gate
# area in Metal2 inside the macro, close to a quarter of the antenna limit of
# 200, and the router's antenna check does not count it. A routed net that
# reaches the pin on a high metal before its driver joins can break the
# limit in the GDS while check_antennas passes: in the GDS of commit
# f7ceeac's flow, lane 2's reorder buffer input B_ADDR[7] read 275 on Metal4.
# An SRAM output protects the gates it drives only from the metal that joins
# it to them. So each SRAM input, and each gate that an SRAM output drives,
# gets an sg13g2_antennanp beside it, whatever the route turns out to be:
#  - an input: in the first row outside the macro's halo, straight out from
#    the pin on the side that the pins face;
#  - a gate that an SRAM drives: at the gate.
# Each diode goes into an opening near its place, made by shifting movable
# cells sideways (as eco_find_opening, flow/eco_rules.tcl): within 20 um in the
# three rows either side, or else within 50 um in the eight rows either
# side; where none is found the legalizer places it. Registers and other
# cells on clock nets do not move, and the rows at the SRAMs' pin edges hold
# the read registers. On
# the clock-tree database of commit f7ceeac's flow, the legalizer alone
# moved diodes up to 49.5 um, and openings within 20 um alone took 707 of
# 765 diodes and left 46 of 789 pins without a diode within 60 um of an
# input or 20 um of a gate (trials D1 and D2, runs/antenna.rst).
# The inputs that the design ties get diodes too: their tie cells stand
# where placement left them, on the clock-tree database of commit f7ceeac's
# flow 40 to 1,265 um from their pins (1,412 of 1,461 over 40 um).
# A pin that already has a diode on its net within reach (90 um of an
# SRAM pin, outside the 30 um halo; 60 um of a gate, the farthest that an
# opening is sought) gets none, so that the
# procedure can run in every round and adds diodes only where a round made a
# new net, such as a buffer inserted at an SRAM pin.
#
# place_sram_diodes PREFIX creates the diodes, PLACED but not yet legal, and
# returns how many it made; the caller connects the supplies and legalizes.
# report_sram_diodes reports, after legalization, the farthest that a pin's
# nearest diode lies, warns of each pin with none within reach and returns
# their count. The flow goes on: the antenna check on the GDS
# (scripts/strict_antenna.py) judges the result.

set ::sram_diode_master sg13g2_antennanp
# openings are sought within 20 um of the place, in the three rows either
# side, and then within 50 um, in eight rows either side (flow/eco_rules.tcl)
set ::sram_diode_openings {20 3 50 8}
if {[info commands eco_row_openings] eq ""} {
    source [file join [file dirname [info script]] eco_rules.tcl]
}
set ::sram_diode_reach_macro 90.0
set ::sram_diode_reach_gate 60.0

proc sram_diode_is_diode {iterm} {
    expr {[[[$iterm getInst] getMaster] getName] eq $::sram_diode_master}
}

# Centre of an instance in dbu
proc sram_diode_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance in um from (x, y) in dbu to the nearest diode on the net, or -1
proc sram_diode_nearest {net x y} {
    set best -1
    foreach iterm [$net getITerms] {
        if {![sram_diode_is_diode $iterm]} continue
        lassign [sram_diode_centre [$iterm getInst]] dx dy
        set d [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
        if {$best < 0 || $d < $best} {
            set best $d
        }
    }
    return $best
}

# OPENINGS
# eco_find_opening (flow/eco_rules.tcl) reads every cell of the block for
# each opening, 22 minutes for 2,219 diodes (trial D3, runs/antenna.rst).
# The search below is the same, on the rows and the cells indexed once by
# row: a shifted cell stays in its row, and each new diode joins its row.
proc sram_diode_index {} {
    set block [ord::get_db_block]
    set ::sram_diode_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::sram_diode_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::sram_diode_rows [list $row [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] [$box dy]]
    }
    set ::sram_diode_blocks {}
    array unset ::sram_diode_cells
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend ::sram_diode_blocks $inst
        } else {
            sram_diode_index_add $inst
        }
    }
}
proc sram_diode_index_add {inst} {
    lappend ::sram_diode_cells([expr {[[$inst getBBox] yMin] / $::sram_diode_row_height}]) $inst
}
# As eco_find_opening with one master: {master place row moves} or {}
proc sram_diode_find_opening {x y master limit_um exclude rows_around} {
    set limit [ord::microns_to_dbu $limit_um]
    set lo [expr {$x - $limit}]
    set hi [expr {$x + $limit}]
    set rh $::sram_diode_row_height
    set rows {}
    foreach entry $::sram_diode_rows {
        lassign $entry row rx0 rx1 ry dy
        if {$x < $rx0 || $x >= $rx1} continue
        if {abs($ry - $y) > $rows_around * $dy} continue
        lappend rows $row
    }
    set occupants {}
    set candidates $::sram_diode_blocks
    for {set k [expr {($y - ($rows_around + 2) * $rh) / $rh}]} {$k <= ($y + ($rows_around + 1) * $rh) / $rh} {incr k} {
        if {[info exists ::sram_diode_cells($k)]} {
            lappend candidates {*}$::sram_diode_cells($k)
        }
    }
    foreach other $candidates {
        if {$other eq $exclude} continue
        set box [$other getBBox]
        if {[$box xMax] <= $lo || [$box xMin] >= $hi} continue
        if {[$box yMax] < $y - ($rows_around + 1) * $rh || [$box yMin] > $y + ($rows_around + 1) * $rh} continue
        lappend occupants [list [$box xMin] [$box xMax] $other]
    }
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
    if {![llength $best]} {
        return {}
    }
    lassign $best cost place moves row
    return [list [$master getName] $place $row $moves]
}

# Every pin that must have a diode beside it: {iterm net x y reach kind}, the
# place in dbu where a new diode goes.
proc sram_diode_sites {} {
    set block [ord::get_db_block]
    # rows as {xMin xMax yMin yMax}, for the first row beyond each pin edge
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        lappend rows [list [$rbox xMin] [$rbox xMax] [$rbox yMin] [$rbox yMax]]
    }
    set sites {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    utl::error FLW 1001 "SRAM pin [$iterm getName] has no shape."
                }
                # the middle of the nearest row beyond the edge that the pin
                # faces, over the pin (the rows stop at the halo)
                set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
                set best {}
                foreach r $rows {
                    lassign $r rx0 rx1 ry0 ry1
                    if {$x < $rx0 || $x >= $rx1} continue
                    if {$below} {
                        if {$ry1 > [$box yMin]} continue
                        set gap [expr {[$box yMin] - $ry1}]
                    } else {
                        if {$ry0 < [$box yMax]} continue
                        set gap [expr {$ry0 - [$box yMax]}]
                    }
                    if {![llength $best] || $gap < [lindex $best 0]} {
                        set best [list $gap [expr {($ry0 + $ry1) / 2}]]
                    }
                }
                if {![llength $best]} {
                    utl::error FLW 1008 "SRAM pin [$iterm getName] has no row beyond its edge."
                }
                set y [lindex $best 1]
                lappend sites [list $iterm $net $x $y $::sram_diode_reach_macro input]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[[$load_inst getMaster] isBlock] || [sram_diode_is_diode $load]} continue
                    lassign [sram_diode_centre $load_inst] x y
                    lappend sites [list $load $net $x $y $::sram_diode_reach_gate gate]
                }
            }
        }
    }
    return $sites
}

proc place_sram_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_diode_master]
    if {$master eq "NULL"} {
        utl::error FLW 1002 "No master $::sram_diode_master."
    }
    sram_diode_index
    set made 0
    set opened 0
    set shifted 0
    set inputs 0
    set gates 0
    set index 0
    foreach site [sram_diode_sites] {
        lassign $site iterm net x y reach kind
        if {$kind eq "input"} {
            lassign [$iterm getAvgXY] found px py
        } else {
            lassign [sram_diode_centre [$iterm getInst]] px py
        }
        set d [sram_diode_nearest $net $px $py]
        if {$d >= 0 && $d <= $reach} continue
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        $diode setSourceType TIMING
        [$diode findITerm A] connect $net
        set opening {}
        foreach {limit rows} $::sram_diode_openings {
            set opening [sram_diode_find_opening $x $y $master $limit $diode $rows]
            if {[llength $opening]} break
        }
        if {[llength $opening]} {
            incr shifted [eco_take_opening $diode $opening]
            incr opened
        } else {
            $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $diode setPlacementStatus PLACED
        }
        sram_diode_index_add $diode
        incr made
        if {$kind eq "input"} {
            incr inputs
        } else {
            incr gates
        }
    }
    utl::info FLW 1003 "$made SRAM antenna diodes made ($inputs at SRAM inputs, $gates at gates that SRAMs drive),\
 $opened of them in openings ($shifted cells shifted), the rest left to the legalizer."
    return $made
}

# After legalization: every pin has a diode within reach.
proc report_sram_diodes {} {
    set count 0
    set worst {0 {}}
    set missing 0
    foreach site [sram_diode_sites] {
        lassign $site iterm net x y reach kind
        if {$kind eq "input"} {
            lassign [$iterm getAvgXY] found px py
        } else {
            lassign [sram_diode_centre [$iterm getInst]] px py
        }
        set d [sram_diode_nearest $net $px $py]
        incr count
        if {$d < 0 || $d > $reach} {
            incr missing
            utl::warn FLW 1004 [format "%s (%s) has no diode within %.0f um (nearest %.1f um)." \
                [$iterm getName] $kind $reach $d]
            continue
        }
        if {$d > [lindex $worst 0]} {
            set worst [list $d [$iterm getName]]
        }
    }
    utl::info FLW 1005 [format "%d pins at the SRAMs have a diode within reach; farthest %.1f um (%s)." \
        [expr {$count - $missing}] {*}$worst]
    if {$missing} {
        utl::warn FLW 1006 "$missing pins at the SRAMs have no diode within reach."
    }
    return $missing
}

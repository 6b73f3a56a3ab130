# Expectations can be overridden from the environment (EXPECT_UTILIZATION=60)
proc expect {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set odb [expect FLOW_ODB build/flow/results/ihp-sg13g2/cowbird_enc/base/3_3_place_gp.odb]
set stage [expect FLOW_STAGE placed]
if {$stage ni {placed routed}} {
    error "FLOW_STAGE is $stage, expected placed or routed"
}
set config [expect FLOW_CONFIG flow/config.mk]
set placed_odb [expect FLOW_PLACED_ODB build/flow/results/ihp-sg13g2/cowbird_enc/base/3_3_place_gp.odb]
set target_utilization [expect EXPECT_UTILIZATION 53.0]
set target_aspect [expect EXPECT_ASPECT 1.4]
set min_halo [expect EXPECT_MIN_HALO 20.0]
set target_chains [expect EXPECT_CHAINS 8]
set top_layer [expect EXPECT_TOP_LAYER Metal5]
set supply_layer [expect EXPECT_SUPPLY_LAYER TopMetal1]

# The outline is fixed from one count of the scan-replaced netlist. One point
# is 42,500 um2 of cells, some 3.5% of the logic and more than an ordinary RTL
# fix moves. A larger drift means the outline must be derived again.
set utilization_tolerance 1.0
set aspect_tolerance 0.01

set failures 0
proc verdict {passed item text} {
    puts [format "%-4s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    if {!$passed} {
        incr ::failures
    }
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SETTINGS
set settings [dict create]
set file [open $config]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

# UTILIZATION
# The specification's figure is the starting utilization: cells and macros
# over the core, counted on the scan-replaced netlist at placement, before
# the tree and repair. On the placed database it is read directly. On a later
# database the cells that the tree, repair and routing added are set apart
# (antenna diodes, and every cell the resizer made except the tie cells and
# the port buffers input<N> and output<N> that exist at placement, and the
# clock cells that the own tree script adds, named clock_* and cfg_clock_*),
# and each remaining cell is counted at its size on the placed database, read as a
# second database: the post-route stages upsize synthesized cells, which is
# repair, not starting size (release run runJ read 54.02% at present sizes
# against 53.69% placed). A remaining cell that the placed database lacks
# fails the check. The figure at present sizes is printed too.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_sizes {}
if {$stage eq "routed"} {
    if {![file exists $placed_odb]} {
        verdict 0 utilization "placed database $placed_odb does not exist"
    } else {
        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $placed_odb
        set placed_sizes [dict create]
        foreach inst [[[$placed_db getChip] getBlock] getInsts] {
            set master [$inst getMaster]
            dict set placed_sizes [$inst getName] \
                [list [$master getName] [expr {double([$master getWidth]) * [$master getHeight]}]]
        }
    }
}
set cell_area 0.0
set present_area 0.0
set resized 0
set missing {}
set added_area 0.0
set fill_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$type eq "CORE_ANTENNACELL" || ([$inst getSourceType] eq "TIMING"
            && ![string match sg13g2_tie* [$master getName]]
            && ![regexp {^(input|output)\d+$} [$inst getName]])} {
        set added_area [expr {$added_area + $area}]
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set present_area [expr {$present_area + $area}]
        if {$stage eq "placed"} {
            set cell_area [expr {$cell_area + $area}]
        } elseif {[regexp {^(cfg_)?clock_} [$inst getName]]} {
            # the clock trunk, branches, taps, balance buffers and clock-gate
            # copies that flow/clock_trunk.tcl adds after placement
            set added_area [expr {$added_area + $area}]
            set present_area [expr {$present_area - $area}]
        } elseif {[dict exists $placed_sizes [$inst getName]]} {
            lassign [dict get $placed_sizes [$inst getName]] placed_master placed_area
            set cell_area [expr {$cell_area + $placed_area}]
            if {$placed_master ne [$master getName]} {
                incr resized
            }
        } else {
            lappend missing [$inst getName]
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "routed" && $placed_sizes eq ""} {
    # the missing placed database has failed the check above
} elseif {$stage eq "routed" && [llength $missing]} {
    verdict 0 utilization [format "%d cells of the routed database are not on the placed database, first %s" \
        [llength $missing] [lindex $missing 0]]
} else {
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
        [format "%.2f%% (cells %.0f um2%s, macros %.0f um2, core %.0f um2), target %.1f%% +/- %.1f" \
            $utilization [expr {$cell_area / 1e6}] \
            [expr {$stage eq "routed" ? " at their placed size" : ""}] \
            [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] \
            $target_utilization $utilization_tolerance]
}
if {$stage eq "routed"} {
    puts [format "     %.2f%% with the same cells at their present size (%d resized since placement)" \
        [expr {100.0 * ($present_area + $macro_area) / $core_area}] $resized]
}
puts [format "     %.2f%% with %.0f um2 of cells from the tree, repair and routing" \
    [expr {100.0 * ($present_area + $added_area + $macro_area) / $core_area}] [expr {$added_area / 1e6}]]
puts [format "     %.2f%% with %.0f um2 of fill and decap and %.0f um2 of taps and end caps as well" \
    [expr {100.0 * ($present_area + $added_area + $fill_area + $tap_area + $macro_area) / $core_area}] \
    [expr {$fill_area / 1e6}] [expr {$tap_area / 1e6}]]

# ASPECT
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] aspect \
    [format "core %.2f x %.2f um, %.4f:1, target %.2f:1 +/- 1%%" \
        [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $aspect $target_aspect]

# HALOS
# Rows are cut around every macro and its halo, and no macro sits in another's halo
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
verdict [expr {$halo_x >= $min_halo && $halo_y >= $min_halo}] halo \
    "MACRO_PLACE_HALO $halo_x $halo_y um, at least $min_halo"
set halo_dx [ord::microns_to_dbu $halo_x]
set halo_dy [ord::microns_to_dbu $halo_y]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_dx}]
    set y0 [expr {[$box yMin] - $halo_dy}]
    set x1 [expr {[$box xMax] + $halo_dx}]
    set y1 [expr {[$box yMax] + $halo_dy}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            incr intruders
            puts "     row [$row getName] enters the halo of [$macro getName]"
        }
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps [$other getBBox] $x0 $y0 $x1 $y1]} {
            incr intruders
            puts "     [$other getName] enters the halo of [$macro getName]"
        }
    }
}
verdict [expr {$intruders == 0}] keep-out "[llength $macros] macros, $intruders rows or macros inside a halo"

# ORIENTATION
# All SRAM pins are on the bottom edge: lane macros face south, the table north.
# Every lane has one bank and one reorder buffer, and there is one table.
set wrong 0
set counts [dict create RM_IHPSG13_1P_512x64 0 RM_IHPSG13_2P_256x32 0 RM_IHPSG13_1P_256x32 0]
foreach macro $macros {
    set master [[$macro getMaster] getName]
    set kind [join [lrange [split $master _] 0 3] _]
    dict incr counts $kind
    set wanted [expr {$kind eq "RM_IHPSG13_1P_256x32" ? "MX" : "R0"}]
    if {[$macro getOrient] ne $wanted} {
        incr wrong
        puts "     [$macro getName] ($master) is [$macro getOrient], planned $wanted"
    }
}
set lanes [dict get $counts RM_IHPSG13_1P_512x64]
set complete [expr {$lanes > 0 && [dict get $counts RM_IHPSG13_2P_256x32] == $lanes
    && [dict get $counts RM_IHPSG13_1P_256x32] == 1 && [dict size $counts] == 3}]
verdict [expr {$wrong == 0 && $complete}] orientation \
    "$lanes lanes, [llength $macros] macros, $wrong not as planned"

# REGIONS
# Read before repair, which removes the regions: each lane's cells lie in its
# strip, and ingest and the merger in their channels
set strays 0
set members 0
set lane_regions 0
set channel_regions 0
foreach group [$block getGroups] {
    set name [[$group getRegion] getName]
    if {[string match lane_* $name]} {
        incr lane_regions
    } elseif {$name in {u_ingest u_merger}} {
        incr channel_regions
    }
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$group getInsts] {
        incr members
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        set inside 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $y >= [$box yMin] && $x <= [$box xMax] && $y <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr strays
            puts "     [$inst getName] lies outside $name"
        }
    }
}
set regions [llength [$block getGroups]]
if {$stage eq "placed"} {
    verdict [expr {$lane_regions == $lanes && $channel_regions == 2 && $regions == $lanes + 2
            && $members > 0 && $strays == 0}] regions \
        "$lane_regions lane and $channel_regions channel regions, $members cells, $strays outside their region"
} else {
    puts [format "%-4s %-13s %s" N/A regions "removed before repair, so checked on the placed database only"]
}

# PIN SIDES
# Group pattern, edge, and the farthest distance from the edge's west or south end
set groups {
    {core_clk|cfg_clk}              bottom 100
    {core_rst_n|cfg_rst_n}          bottom 300
    {test_mode|scan_en|scan_.*}     bottom 700
    {s_axil_.*|irq}                 bottom 100000
    {s_coef_.*}                     left   100000
    {m_cmp_.*}                      right  100000
}
set die [$block getDieArea]
set misplaced 0
set counted 0
foreach port [$block getBTerms] {
    set name [string map {\\ ""} [$port getName]]
    if {[$port getSigType] in {POWER GROUND}} continue
    set group ""
    foreach {pattern edge reach} $groups {
        if {[regexp "^($pattern)(\\\[\\d+\\\])?$" $name]} {
            set group $pattern
            break
        }
    }
    set pins [$port getBPins]
    if {$group eq "" || ![llength $pins]} {
        incr misplaced
        puts "     $name has no planned side or no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {bottom top} ? $x - [$die xMin] : $y - [$die yMin]}]
    incr counted
    if {$nearest ne $edge || [ord::dbu_to_microns $along] > $reach} {
        incr misplaced
        puts "     $name is on the $nearest edge at [ord::dbu_to_microns $along] um, planned $edge within $reach um"
    }
}
verdict [expr {$misplaced == 0}] pin-sides "$counted signal ports, $misplaced off their planned side"

# ROUTING LAYERS
# Signals from Metal2 to the top layer, supply pins on TopMetal1, nothing above
set layer_faults {}
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    lappend layer_faults "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
}
if {[dict get $settings MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
    lappend layer_faults "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {(!$supply && $level > $top_level) || ($supply && $level != $supply_level)} {
                lappend layer_faults "[$port getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
                lappend layer_faults "[$net getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach fault [lrange $layer_faults 0 9] {
    puts "     $fault"
}
verdict [expr {![llength $layer_faults]}] layers \
    "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], supply pins on $supply_layer, [llength $layer_faults] faults"

# SCAN CHAINS
# Each chain is traced from scan_in through buffers, scan inputs and flop
# outputs to scan_out.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found $port
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[[$pin getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
set chain_faults 0
set visited [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        incr chain_faults
        puts "     scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set ending ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            puts "     chain $chain forks or breaks after $length flops ([llength $loads] scan loads)"
            incr chain_faults
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set ending [$load getName]
            break
        }
        if {[dict exists $visited $load]} {
            puts "     chain $chain meets [$load getName] a second time"
            incr chain_faults
            break
        }
        dict set visited $load $chain
        incr length
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL"} {
            puts "     chain $chain ends at [$load getName] without an output net"
            incr chain_faults
            break
        }
    }
    if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
        puts "     chain $chain ends on $ending"
        incr chain_faults
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set covered [dict size $visited]
verdict [expr {$chain_faults == 0 && [llength $lengths] == $target_chains && $longest - $shortest <= 1 && $covered == $scan_flops}] \
    scan-chains "[llength $lengths] chains of $shortest to $longest flops, $covered of $scan_flops scan flops stitched"

# VERDICT
if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"

package require json

proc expect {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set results build/flow/results/ihp-sg13g2/cowbird_enc
set base_odb [expect BASE_ODB $results/base/6_final.odb]
set revision_odb [expect REVISION_ODB $results/revision/6_final.odb]
set report [expect REVISION_REPORT build/signoff/cowbird_enc_eco/report.json]
set max_changed_share [expect EXPECT_MAX_CHANGED_SHARE 4.0]
set max_hold_share [expect EXPECT_MAX_HOLD_SHARE 8.0]

# Hold repair names its cells hold<N>, and the delay cells that mend its
# leftover endpoints are eco_hold<N> in round 1 and ecoN_hold<N> in round N
set hold_pattern [expect HOLD_PATTERN {^(eco\d*_)?hold\d+$}]

set failures 0
proc verdict {passed item text} {
    puts [format "%-4s %-15s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    if {!$passed} {
        incr ::failures
    }
}

foreach path [list $base_odb $revision_odb] {
    if {![file exists $path]} {
        puts "FAIL no database $path"
        exit 1
    }
}

# CELLS OF BOTH DATABASES
# Fill is placed again by the revision and is left out
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
set base [cell_places [[$base_db getChip] getBlock]]
read_db $revision_odb
set block [ord::get_db_block]
set revision [cell_places $block]

# ADDED AND MOVED
set added 0
set moved 0
set resized 0
dict for {name place} $revision {
    if {![dict exists $base $name]} {
        incr added
        continue
    }
    set before [dict get $base $name]
    if {[lindex $before 0] ne [lindex $place 0]} {
        incr resized
    }
    if {[lrange $before 1 end] ne [lrange $place 1 end]} {
        incr moved
    }
}
set removed 0
dict for {name place} $base {
    if {![dict exists $revision $name]} {
        incr removed
    }
}
set base_count [dict size $base]
set changed_share [expr {100.0 * ($added + $moved) / $base_count}]
puts [format "     base %d instances without fill; resized %d (those that moved are counted as moved)" \
    $base_count $resized]
verdict [expr {$removed == 0}] removed "$removed base instances missing from the revision"
verdict [expr {$changed_share <= $max_changed_share}] added-moved \
    [format "%d added and %d moved, %.2f%% of the base's instances, limit %.1f%%" \
        $added $moved $changed_share $max_changed_share]

# HOLD BUFFERS
# Counted as scripts/hold_buffers.tcl counts the base's, over standard cells
# without fill, decap, taps, end caps and antenna diodes
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_cells 0
set unnamed_delays 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set is_hold [regexp $hold_pattern [lindex [split [$inst getName] /] end]]
    if {$is_hold} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
    if {[string match sg13g2_dlygate* [$master getName]]} {
        incr delay_cells
        incr unnamed_delays [expr {!$is_hold}]
    }
}

# A delay cell outside the pattern would be missing from the share below.
verdict [expr {$unnamed_delays == 0}] hold-naming "$unnamed_delays of $delay_cells delay cells not named by $hold_pattern"
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
verdict [expr {$cell_area > 0 && $hold_share < $max_hold_share}] hold-area \
    [format "%d hold buffers, %.0f um2, %.2f%% of standard-cell area, limit under %.1f%%" \
        $hold_count $hold_area $hold_share $max_hold_share]

# SETUP
# Sign-off's own figures for the revision, at the slow corner in both modes
if {![file exists $report]} {
    verdict 0 setup "no sign-off report $report"
} else {
    set channel [open $report]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    foreach mode {func shift} {
        set figure setup_slack_${mode}_slow_1p08V_125C_ns
        if {![dict exists $figures $figure]} {
            verdict 0 setup/$mode "$figure is not in $report"
            continue
        }
        set slack [dict get $figures $figure]
        verdict [expr {$slack >= 0.0}] setup/$mode [format "%.3f ns at slow (sign-off), limit 0" $slack]
    }
}

# VERDICT
if {$failures} {
    puts "ECO TARGETS FAIL ($failures)"
    exit 1
}
puts "ECO TARGETS PASS"

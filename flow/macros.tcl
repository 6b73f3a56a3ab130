set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# STRIPS AND CHANNELS
# Lane N fills strip N, counted from the south band upwards, and there are as
# many strips as coefficient banks. The west channel holds ingest and the east
# channel the output merger.
set lanes 0
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
        incr lanes
    }
}
if {$lanes == 0} {
    utl::error FLW 909 "No coefficient bank found."
}
set channel 80.0
# The macro rows close Metal2 to Metal4 to global routing, so the nets that
# join the lanes' east ends to each other and to the merger cross the rows
# only beside the macros. With the reorder buffers against the merger's
# channel those nets detoured through the gap between bank and reorder
# buffer (run runC: 88 nets over twice their estimate at global routing,
# one routed 3.9 mm for 1 mm). A corridor between each reorder buffer's halo
# and the channel cut them to 24 (run E1).
set reorder_gap 100.0
set south_band 160.0
set strip_height [expr {($core_top - $core_bottom - $south_band) / $lanes}]
set site_width 0.48
set row_height 3.78

proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Lane index from a name such as gen_lane[2].u_lane/..., empty outside the lanes
proc lane_of {name} {
    set lane ""
    regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane[./]} $name -> lane
    return $lane
}

proc strip_top {lane} {
    upvar core_bottom core_bottom south_band south_band strip_height strip_height
    expr {$core_bottom + $south_band + ($lane + 1) * $strip_height}
}

# MACRO PLACEMENT
# Every SRAM has its pins on the bottom edge. Banks and reorder buffers sit on
# the north side of their strip in R0, facing the lane logic below them. The
# descriptor table lies on the south edge in MX, facing the south band.
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set lane [lane_of $name]
    if {($lane eq "" || $lane >= $lanes) && ![string match RM_IHPSG13_1P_256x32_* [$master getName]]} {
        utl::error FLW 911 "Macro $name has no lane index below $lanes in its name."
    }

    switch -glob [$master getName] {
        RM_IHPSG13_1P_512x64_* {
            set x [expr {$core_left + $channel + $halo_x}]
            set y [expr {[strip_top $lane] - $height}]
            set orientation R0
        }
        RM_IHPSG13_2P_256x32_* {
            set x [expr {$core_right - $channel - $halo_x - $reorder_gap - $width}]
            set y [expr {[strip_top $lane] - $height}]
            set orientation R0
        }
        RM_IHPSG13_1P_256x32_* {
            set x [expr {$core_right - $channel - $halo_x - $width}]
            set y $core_bottom
            set orientation MX
        }
        default {
            utl::error FLW 910 "No place is planned for macro $name ([$master getName])."
        }
    }
    set x [snap $x $core_left $site_width]
    set y [snap $y $core_bottom $row_height]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    lappend placed $inst
}

# LANE REGIONS
# Lane logic stays in its strip through global placement. The placer keeps
# other cells out of every region and sees only the region's bounding box, so
# each lane's own macros join its group, where they count as fixed area.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [ord::microns_to_dbu [expr {$core_left + $channel}]] \
        [ord::microns_to_dbu [expr {[strip_top $lane] - $strip_height}]] \
        [ord::microns_to_dbu [expr {$core_right - $channel}]] \
        [ord::microns_to_dbu [strip_top $lane]]
    set groups($lane) [odb::dbGroup_create $region lane_$lane]
    set members($lane) 0
}
foreach inst [$block getInsts] {
    set lane [lane_of [$inst getName]]
    if {$lane eq ""} continue
    $groups($lane) addInst $inst
    incr members($lane)
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$members($lane) == 0} {
        utl::error FLW 912 "No instance matches lane $lane."
    }
    utl::info FLW 913 "Region lane_$lane holds $members($lane) instances."
}

# CHANNEL REGIONS
# Ingest and the merger stay in their channels through global placement.
# Every macro row blocks both vertical layers, so a unit placed in the south
# band had to cross the rows to reach the upper lanes, and global routing
# overflowed over the macros.
foreach {unit left right} [list u_ingest $core_left [expr {$core_left + $channel}] \
        u_merger [expr {$core_right - $channel}] $core_right] {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$core_bottom + $south_band}]] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_top]
    set group [odb::dbGroup_create $region $unit]
    set count 0
    foreach inst [$block getInsts] {
        if {[string first "$unit/" [string map {\\ ""} [$inst getName]]] == 0} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 916 "No instance matches $unit."
    }
    utl::info FLW 917 "Region $unit holds $count instances."
}

# MACRO LEGALITY
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo_dbu_x [ord::microns_to_dbu $halo_x]
set halo_dbu_y [ord::microns_to_dbu $halo_y]
foreach inst $placed {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 914 "Macro $name lies outside the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 915 "Macro $name is off the manufacturing grid."
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] + $halo_dbu_x && [$near xMin] - $halo_dbu_x < [$box xMax]
            && [$box yMin] < [$near yMax] + $halo_dbu_y && [$near yMin] - $halo_dbu_y < [$box yMax]} {
            utl::error FLW 916 "Macro $name lies within the halo of [$other getName]."
        }
    }
}
utl::info FLW 917 "[llength $placed] macros placed and checked."

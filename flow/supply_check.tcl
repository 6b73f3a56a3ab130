# Cells added since the grid was built get their supplies first
global_connect

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            utl::error FLW 930 "Supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected."
        }
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}

# Before placement only the macros and the grid itself can be judged
set mode [expr {$unplaced ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    check_power_grid -net $net {*}$mode
}

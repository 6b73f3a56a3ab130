# SCAN REPLACEMENT
# Swapped at the floorplan because scan_replace fails on IHP once the power
# grid exists. Chains are stitched after global placement.
scan_replace

# Every flop must now be a scan flop. Clock gates and macros stay as they are.
set block [ord::get_db_block]
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    if {[$master findMTerm SCD] eq "NULL"} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    utl::error FLW 901 "Flops without a scan twin: [join $plain {, }]"
}

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}
set count 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    $pin connect $enable_net
    incr count
}
utl::info FLW 902 "$count flops replaced by scan flops and enabled from scan_en."

# CONSTRAINTS ON THE SCAN FLOPS
# The swap gave every register new pins, so the clear exceptions of the SDC,
# which the first reading left out (constraints/func.sdc), are made now on
# those pins, and the floorplan's SDC is written with them.
read_sdc $::env(FLOW_SDC)
utl::info FLW 903 "Constraints read again after the scan swap: $::env(FLOW_SDC)."

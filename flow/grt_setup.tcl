# CLEAR ARCS
# The SDC enables the timing arcs through the registers' clear pins, which the
# SDC that the flow writes between stages cannot carry.
sta::set_preset_clr_arcs_enabled 1

# CLOCK LAYERS
# The clock is kept off Metal2, which carries the pin escapes of every cell
# and SRAM, so that the trunk and branches get the lower resistance above.
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)

# MACRO BLOCKAGE
# The SRAMs obstruct Metal2 to Metal4 with their own wiring, which leaves the
# router a little capacity over them that detailed routing cannot use. It is
# taken away so that global routing detours through the channels.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    foreach layer {Metal2 Metal3 Metal4} {
        set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
}

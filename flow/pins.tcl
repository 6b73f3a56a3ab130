set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# SOUTH EDGE
# Clocks at the southwest corner, then resets, test ports, and the AXI4-Lite
# port with the interrupt west of the descriptor table.
set_io_pin_constraint -region bottom:10-40 -pin_names {core_clk cfg_clk}
set_io_pin_constraint -region bottom:40-80 -pin_names {core_rst_n cfg_rst_n}
set_io_pin_constraint -region bottom:80-300 \
    -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:300-[expr {$die_width - 700}] \
    -pin_names [get_ports {s_axil_* irq}]

# WEST AND EAST EDGES
# Both streams enter and leave beside the lane strips, above the south band.
set_io_pin_constraint -region left:250-[expr {$die_height - 50}] -pin_names [get_ports {s_coef_*}]
set_io_pin_constraint -region right:250-[expr {$die_height - 50}] -pin_names [get_ports {m_cmp_*}]

# Pin sides
# Hit pins sit at the west mouth of the horizontal channel and ring pins at
# its east mouth, so both buses run in the channel to the spine. Register,
# clock, reset and test pins sit on the south edge of the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set south_west [[$block findInst u_quad_sw] getBBox]
set north_west [[$block findInst u_quad_nw] getBBox]
set south_east [[$block findInst u_quad_se] getBBox]
set channel_bottom [expr {double([$south_west yMax]) / $dbu + 2.0}]
set channel_top [expr {double([$north_west yMin]) / $dbu - 2.0}]
set spine_left [expr {double([$south_west xMax]) / $dbu + 10.0}]
set spine_right [expr {double([$south_east xMin]) / $dbu - 10.0}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set_io_pin_constraint -region left:$channel_bottom-$channel_top \
  -pin_names [port_names {hit_data[*] hit_sop hit_eop hit_valid hit_ready}]
set_io_pin_constraint -region right:$channel_bottom-$channel_top \
  -pin_names [port_names {ring_data[*] ring_valid ring_ready}]
set_io_pin_constraint -region bottom:$spine_left-$spine_right \
  -pin_names [port_names {reg_* clk rst_n scan_en test_mode scan_in[*] scan_out[*]}]

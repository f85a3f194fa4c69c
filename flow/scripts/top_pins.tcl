set block [ord::get_db_block]
set units [expr { double([$block getDefUnits]) }]

# spine and channel spans, from the placed partitions
set upper_left [[$block findInst u_sf_xx] getBBox]
set lower_right [[$block findInst u_sf_yy] getBBox]
set spine_bottom [expr { [$lower_right yMax] / $units }]
set spine_top [expr { [$upper_left yMin] / $units }]
set channel_left [expr { [$upper_left xMax] / $units }]
set channel_right [expr { [$lower_right xMin] / $units }]

# Pins keep 1 um from the partition corners, so their wires clear the partition outlines.
set margin 1.0
set spine [format "%.3f-%.3f" [expr { $spine_bottom + $margin }] [expr { $spine_top - $margin }]]
set channel [format "%.3f-%.3f" [expr { $channel_left + $margin }] [expr { $channel_right - $margin }]]

# clock
# clk enters in the middle of the south channel, straight below the hub. The pin is of the least
# width, because M7 allows only the widths of its width table.
set clock_x [expr { ($channel_left + $channel_right) / 2 }]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.1] -pin_size {0.032 0.2} -force_to_die_boundary

# spectrum in and out at the ends of the spine
set_io_pin_constraint -pin_names [get_ports {spec_in_valid spec_in_first spec_in_data[*]}] -region left:$spine
set_io_pin_constraint -pin_names [get_ports {spec_out_valid spec_out_first spec_out_data[*]}] -region right:$spine

# error in the span of the north channel
set_io_pin_constraint -pin_names [get_ports {err_in_valid err_in_first err_in_data[*]}] -region top:$channel

# apb, scan, resets and pclk in the span of the south channel
set south [get_ports {rst_n pclk presetn apb_* scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south -region bottom:$channel

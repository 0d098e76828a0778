# ============================================================================
# pins.tcl - top pins by edge and port group
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set master       [[ord::get_db] findMaster leie_slice]
set slice_width  [expr { [$master getWidth] / double($dbu) }]
set slice_height [expr { [$master getHeight] / double($dbu) }]
set band_height  $::env(BAND_HEIGHT)
set channel      $::env(CHANNEL_WIDTH)
set core         [$block getCoreArea]
set west         [expr { [$core xMin] / double($dbu) }]
set south        [expr { [$core yMin] / double($dbu) }]
set channel_west [expr { $west + $slice_width }]
set channel_east [expr { $channel_west + $channel }]
set centre       [expr { $channel_west + $channel / 2 }]

# cluster ports 2 and 3
# On the west edge within the band, beside their port registers.
set band_low  [expr { $south + $slice_height + 1 }]
set band_high [expr { $south + $slice_height + $band_height - 1 }]
set_io_pin_constraint -region left:$band_low-$band_high -pin_names [get_ports {cl2_* cl3_*}]

# cluster ports 0 and 1
# On the south edge either side of the centre channel, port 0 over slice 0
# and port 1 over slice 1, from which they reach the band on M7. Some 780
# pins on 120 um of edge overflowed the M7 tracks above the south slices in
# global routing (route-2 trial), so each port takes 110 um. The channel's
# mouth stays free for the clock, reset, strap and scan pins.
set port0_low  [expr { $channel_west - 110 }]
set port0_high [expr { $channel_west - 1 }]
set port1_low  [expr { $channel_east + 1 }]
set port1_high [expr { $channel_east + 110 }]
set_io_pin_constraint -region bottom:$port0_low-$port0_high -pin_names [get_ports {cl0_*}]
set_io_pin_constraint -region bottom:$port1_low-$port1_high -pin_names [get_ports {cl1_*}]

# clock, reset, strap and scan
# In the mouth of the centre channel, so that the tree starts at the middle
# of the die.
set channel_low  [expr { $channel_west + 0.5 }]
set channel_high [expr { $channel_east - 0.5 }]
set_io_pin_constraint -region bottom:$channel_low-$channel_high \
  -pin_names [get_ports {clk rst_n strap_cluster_id* scan_en scan_in* scan_out*}]

# mesh link
# On the north edge above slice 3, reaching the band on M7 over the slice.
set mesh_low  [expr { $channel_east + 1 }]
set mesh_high [expr { $channel_east + $slice_width - 1 }]
set_io_pin_constraint -region top:$mesh_low-$mesh_high -pin_names [get_ports mesh_*]

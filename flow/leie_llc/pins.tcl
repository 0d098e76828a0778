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
set handshake {rsp_valid rsp_ready}
proc port_pins { prefix handshake } {
  lmap port [get_ports ${prefix}*] {
    if { [string range [get_full_name $port] [string length $prefix] end] in $handshake } {
      continue
    }
    set port
  }
}
set_io_pin_constraint -region bottom:$port0_low-$port0_high -pin_names [port_pins cl0_ $handshake]
set_io_pin_constraint -region bottom:$port1_low-$port1_high -pin_names [port_pins cl1_ $handshake]

# response handshake
# rsp_ready steps the response crossbar's skid counters in the cycle that it
# arrives, and the crossbar sits at the band's middle. From a pin 50 um
# east of the channel it missed setup by 345 ps (route-5), so both
# handshake pins of each port stand beside the channel.
set_io_pin_constraint -region bottom:[expr { $channel_west - 6 }]-$port0_high \
  -pin_names [get_ports {cl0_rsp_valid cl0_rsp_ready}]
set_io_pin_constraint -region bottom:$port1_low-[expr { $channel_east + 6 }] \
  -pin_names [get_ports {cl1_rsp_valid cl1_rsp_ready}]

# reset, strap and scan
# In the mouth of the centre channel.
set channel_low  [expr { $channel_west + 0.5 }]
set channel_high [expr { $channel_east - 0.5 }]
set_io_pin_constraint -region bottom:$channel_low-$channel_high \
  -pin_names [get_ports {rst_n strap_cluster_id* scan_en scan_in* scan_out*}]

# clock
# On the west edge at the middle of the band. In the channel's mouth the
# port's net ran 150 um up the channel, which has no rows, before its
# first buffer, and every branch came some 100 ps later for it (trial);
# here the trunk starts in the band's first row.
set band_middle [expr { $south + $slice_height + $band_height / 2 }]
set_io_pin_constraint -region left:[expr { $band_middle - 2 }]-[expr { $band_middle + 2 }] \
  -pin_names [get_ports clk]

# mesh link
# On the north edge above slice 3, reaching the band on M7 over the slice.
set mesh_low  [expr { $channel_east + 1 }]
set mesh_high [expr { $channel_east + $slice_width - 1 }]
# The mesh pins stay 2 um west of the fill buffer column at the band's east
# end (macros.tcl), which has no rows for their port registers: with pins
# above it, detailed placement found no site for two of them (DPL-0036,
# trial e of route-13).
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
    set mesh_high [expr { min($mesh_high, [[$inst getBBox] xMin] / double($dbu) - 2) }]
  }
}
puts [format "pins: mesh pins from %.3f to %.3f um" $mesh_low $mesh_high]
set_io_pin_constraint -region top:$mesh_low-$mesh_high -pin_names [get_ports mesh_*]

# pins clear of the M7 straps
# Over a slice a crossing cannot leave its pin's M7 track: M6 is the slice's
# and M8 is power, and M7 takes no wrong-way jogs. Pins that the placer
# put one track beside a 0.544 um strap kept 0.048 um from it for the
# slice's whole height, against 0.072 um for wires beside wide ones, and
# made most of the router's 493 violations over the slices (route-4).
# The south and north edges therefore leave out each M7 strap pair with a
# margin of a pin's half width, the wide spacing and some room, but for
# the pair in the mouth of the centre channel.
set margin 0.12
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "pins: no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M7" } {
        continue
      }
      lappend straps [list [expr { [$wire xMin] / double($dbu) }] [expr { [$wire xMax] / double($dbu) }]]
    }
  }
}
if { [llength $straps] == 0 } {
  error "pins: no M7 straps found"
}
set straps [lsort -real -index 0 -unique $straps]
set intervals {}
foreach strap $straps {
  lassign $strap low high
  set low  [expr { $low - $margin }]
  set high [expr { $high + $margin }]
  if { [llength $intervals] > 0 && $low <= [lindex $intervals end 1] } {
    lset intervals end 1 [expr { max($high, [lindex $intervals end 1]) }]
  } else {
    lappend intervals [list $low $high]
  }
}
# The channel's mouth is not over a slice, and its 40 pins need every
# slot there, so its straps stay open to them.
set excludes {}
foreach interval $intervals {
  lassign $interval low high
  if { $high > $channel_west && $low < $channel_east } {
    continue
  }
  foreach edge {bottom top} {
    lappend excludes -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
}
set ::env(PLACE_PINS_ARGS) [concat [expr { [info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : "" }] $excludes]
puts "pins: [expr { [llength $excludes] / 4 }] M7 strap intervals left out on the south and north edges"

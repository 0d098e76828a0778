# ============================================================================
# pins.tcl - slice pins on the band edge by the inner corner
# ============================================================================

# The top's crossbars and the other slices meet this slice at the corner
# beside the centre channel, so every pin sits on the east part of the
# south edge. The placer orders them by their loads.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] dx] / double($dbu) }]

set first [expr { round(0.25 * $width) }]
set last  [expr { $width - 1.0 }]

# clock
# The clock pin is fixed at the middle of the band edge, on the M5 track
# nearest to it. From there the slice's own tree reaches its farthest
# register over half the width and the height, and the top's branch to the
# pin stays short. Left to the placer, the pin went 40 um from the west
# corner, the top's branch to the four pins took 315 ps at SS, and the
# slices' registers came about 614 ps behind the top's clock port (route-1).
set m5     [[ord::get_db_tech] findLayer M5]
set grid   [$block findTrackGrid $m5]
set middle [expr { round($width / 2.0 * $dbu) }]
set clock_x ""
foreach x [$grid getGridX] {
  if { $clock_x == "" || abs($x - $middle) < abs($clock_x - $middle) } {
    set clock_x $x
  }
}
if { $clock_x == "" } {
  error "pins: no M5 track for the clock pin"
}
place_pin -pin_name clk -layer M5 -location [list [expr { $clock_x / double($dbu) }] 0.042] \
  -pin_size {0.024 0.084}

set others [lsearch -all -inline -not -exact [get_ports *] [get_ports clk]]
set_io_pin_constraint -region bottom:$first-$last -pin_names $others

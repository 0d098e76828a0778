# ============================================================================
# pins.tcl - slice pins on the band edge by the inner corner
# ============================================================================

# The top's crossbars and the other slices meet this slice at the corner
# beside the centre channel, so every pin, the clock included, sits on the
# east part of the south edge. The placer orders them by their loads.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] dx] / double($dbu) }]

set first [expr { round(0.25 * $width) }]
set last  [expr { $width - 1.0 }]

set_io_pin_constraint -region bottom:$first-$last -pin_names [get_ports *]

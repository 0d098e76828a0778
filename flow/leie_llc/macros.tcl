# ============================================================================
# macros.tcl - slices around the band and the fill buffer macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set west  [expr { [$core xMin] / double($dbu) }]
set south [expr { [$core yMin] / double($dbu) }]

set band_height $::env(BAND_HEIGHT)
set channel     $::env(CHANNEL_WIDTH)

# slices
# Each copy turns the master's south edge to the band and its east edge to
# the centre channel: 2 north-west R0, 3 north-east MY, 0 south-west MX,
# 1 south-east R180.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "leie_slice" } {
    if { ![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index] } {
      error "macros: no slice number in [$inst getName]"
    }
    dict set slices $index $inst
  }
}
if { [lsort -integer [dict keys $slices]] != {0 1 2 3} } {
  error "macros: expected slices 0 to 3, found [dict keys $slices]"
}

set master       [[dict get $slices 0] getMaster]
set slice_width  [expr { [$master getWidth] / double($dbu) }]
set slice_height [expr { [$master getHeight] / double($dbu) }]
set band_bottom  [expr { $south + $slice_height }]
set band_top     [expr { $band_bottom + $band_height }]
set east_x       [expr { $west + $slice_width + $channel }]

set slice_places [dict create \
  0 [list $west   $south    MX] \
  1 [list $east_x $south    R180] \
  2 [list $west   $band_top R0] \
  3 [list $east_x $band_top MY]]

dict for {index place} $slice_places {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $slices $index] getName] -location "$x $y" -orientation $orientation
}

# fill buffer
# The pair stands in the east half of the band, between the crossbars at
# the centre and the mesh interface at the east end. Each macro turns its
# pins outward, the west one to the crossbars and the east one to the mesh
# interface. With the pins of both facing a shared 8.64 um channel, global
# routing overflowed most at that channel (route-2 trial).
set fill_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
    lappend fill_macros [list [$inst getName] $inst]
  }
}
set fill_macros [lmap entry [lsort -dictionary -index 0 $fill_macros] { lindex $entry 1 }]
if { [llength $fill_macros] != 2 } {
  error "macros: expected 2 fill buffer macros, found [llength $fill_macros]"
}

set fill_master [[lindex $fill_macros 0] getMaster]
set fill_width  [expr { [$fill_master getWidth] / double($dbu) }]
set fill_height [expr { [$fill_master getHeight] / double($dbu) }]
set fill_y      [expr { floor(($band_bottom + ($band_height - $fill_height) / 2) / 0.27) * 0.27 }]
set die_width   [expr { [$die dx] / double($dbu) }]
set fill_x      [expr { floor((0.72 * $die_width - $fill_width - 4.32) / 0.432) * 0.432 }]

place_macro -macro_name [[lindex $fill_macros 0] getName] -location "$fill_x $fill_y" -orientation R0
set fill_x [expr { ceil(($fill_x + $fill_width + 8.64) / 0.432) * 0.432 }]
place_macro -macro_name [[lindex $fill_macros 1] getName] -location "$fill_x $fill_y" -orientation MY

# rows
# Only the band holds cells. Rows beside the slices would put taps and
# cells into the plain channels, so they are removed before the taps.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < int($band_bottom * $dbu) || [$box yMax] > int($band_top * $dbu) } {
    odb::dbRow_destroy $row
  }
}

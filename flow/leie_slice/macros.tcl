# ============================================================================
# macros.tcl - slice SRAM placement along the outer edges
# ============================================================================

# The slice is drawn as its north-west copy. The band edge is south, the
# inner edge east, and the outer edges are north and west. Every fakeram pin
# sits on the macro's west side (M4), so MY turns the pins east.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core       [$block getCoreArea]
set core_left  [expr { [$core xMin] / double($dbu) }]
set core_low   [expr { [$core yMin] / double($dbu) }]
set core_top   [expr { [$core yMax] / double($dbu) }]

# Origins on the 0.432 um grid in x fall on every vertical track and site,
# and on row pairs in y, so that no sliver of a row is left over a macro.
proc snap { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}
proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

set tag_macros   [macros_of $block fakeram7_64x256]
set data_macros  [macros_of $block fakeram_256x128]
set check_macros [macros_of $block fakeram_256x64]
if { [llength $tag_macros] != 1 || [llength $data_macros] != 4 || [llength $check_macros] != 1 } {
  error "macros: expected 1 tag, 4 data and 1 check macro, found\
    [llength $tag_macros], [llength $data_macros] and [llength $check_macros]"
}

set channel 8.64
set spacing 2.16

# west edge
# The tag macro takes the south-west corner, beside the compare logic on the
# band edge. The last data macro stands above it. Both face east.
set tag       [lindex $tag_macros 0]
set west_data [lindex $data_macros 3]
lassign [size_of $west_data] data_width data_height
set north_y [snap_down [expr { $core_top - $data_height }] 0.54]

place_macro -macro_name [$tag getName]       -location "$core_left $core_low" -orientation MY
place_macro -macro_name [$west_data getName] -location "$core_left $north_y"  -orientation MY

# north edge
# Mirrored pairs share a channel that their pins face. The west data
# macro's pins get a channel of their own before the first pair.
set x [snap [expr { $core_left + $data_width + $channel }] 0.432]
set pairs [list [lrange $data_macros 0 1] [list [lindex $data_macros 2] [lindex $check_macros 0]]]
foreach pair $pairs {
  lassign $pair left right
  lassign [size_of $left] left_width left_height
  lassign [size_of $right] right_width right_height

  set left_y [snap_down [expr { $core_top - $left_height }] 0.54]
  place_macro -macro_name [$left getName] -location "$x $left_y" -orientation MY
  set x [snap [expr { $x + $left_width + $channel }] 0.432]

  set right_y [snap_down [expr { $core_top - $right_height }] 0.54]
  place_macro -macro_name [$right getName] -location "$x $right_y" -orientation R0
  set x [snap [expr { $x + $right_width + $spacing }] 0.432]
}

# channel blockages
# The placer would fill the pin channels between north-edge macros with
# logic and crowd their mouths. Soft blockages keep them for wires and
# repair buffers.
set north_row {}
foreach inst [concat $data_macros $check_macros] {
  set box [$inst getBBox]
  lappend north_row [list [$box xMin] $inst]
}
set north_row [lmap entry [lsort -integer -index 0 $north_row] { lindex $entry 1 }]

foreach left [lrange $north_row 0 end-1] right [lrange $north_row 1 end] {
  set left_box  [$left getBBox]
  set right_box [$right getBBox]
  if { [$right_box xMin] - [$left_box xMax] < 4 * $dbu } {
    continue
  }
  set bottom [expr { max([$left_box yMin], [$right_box yMin]) }]
  set top    [expr { min([$left_box yMax], [$right_box yMax]) }]
  set channel_blockage [odb::dbBlockage_create $block [$left_box xMax] $bottom [$right_box xMin] $top]
  $channel_blockage setSoft
}

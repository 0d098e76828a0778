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
# The pair stands in one column at the band's east end, flush with the
# core's east edge, both R0 with their pins west, 4.32 um inside the band's
# south and north edges. Each macro's read data go west to the fill read
# bus and east to the mesh transmitter, and its write data come from the
# crossbars at the centre and from the mesh receiver, so with the pair in
# the band's middle, pins outward, a share of each macro's 520 nets crossed
# a macro on M6, the one free horizontal layer above it, and route-11 to
# route-13 t1 overflowed there (1,632 units, 861 on M6, in t1). With the
# column at the east end nothing lies beyond it: trial e of route-13 left
# 293 units, 32 on M6 (runs/route-13.rst). The pair facing a shared
# channel, stacked in the band's middle, or offset north and south with
# both pins west overflowed more (route-12 a and c, route-13 d).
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
set core_east   [expr { [$core xMax] / double($dbu) }]
set fill_x      [expr { floor(($core_east - $fill_width) / 0.432) * 0.432 }]
set low_y       [expr { ceil(($band_bottom + 4.32) / 0.27) * 0.27 }]
set high_y      [expr { floor(($band_top - 4.32 - $fill_height) / 0.27) * 0.27 }]
place_macro -macro_name [[lindex $fill_macros 0] getName] -location "$fill_x $low_y" -orientation R0
place_macro -macro_name [[lindex $fill_macros 1] getName] -location "$fill_x $high_y" -orientation R0

# rows
# Only the band holds cells. Rows beside the slices would put taps and
# cells into the plain channels, so they are removed before the taps.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < int($band_bottom * $dbu) || [$box yMax] > int($band_top * $dbu) } {
    odb::dbRow_destroy $row
  }
}

# Rows lose their sites between X0 and X1 where they overlap Y0 to Y1
# (database units); the parts west and east of the cut stay.
proc cut_rows { block x0 y0 x1 y1 } {
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 } {
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set sites   [$row getSiteCount]
    set west    [expr { max(0, ($x0 - $origin_x) / $spacing) }]
    set east    [expr { min($sites, ($x1 - $origin_x + $spacing - 1) / $spacing) }]
    set name    [$row getName]
    set orient  [$row getOrient]
    set dir     [$row getDirection]
    odb::dbRow_destroy $row
    if { $west > 0 } {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $dir $west $spacing
    }
    if { $east < $sites } {
      odb::dbRow_create $block ${name}_e $site [expr { $origin_x + $east * $spacing }] $origin_y \
        $orient $dir [expr { $sites - $east }] $spacing
    }
    incr cut
  }
  return $cut
}

# No rows lie east of the column's west edge. Rows left under, between and
# over the macros would be pockets closed by the core's edge, and pdngen
# could not join the one under the south macro (PDN-0179, trial e).
cut_rows $block [expr { int($fill_x * $dbu) }] [$die yMin] [$die xMax] [$die yMax]

# Each fill buffer macro has some 520 pins on M4 along its pin edge, from
# 0.05 um above its south corner up. In route-7, 896 of the router's 2,011
# violations lay in a 30 by 22 um window around the west macro's south-west
# corner, 176 of them in the 2 um square beside and below that corner,
# where the band's cells stood against the rows' halo (runs/route-8.rst,
# section 1). The rows stop 6.48 um from each pin edge (three times the
# rows' halo), along the edge and that far past both of its corners, so
# that the wires from the pins have room to turn before they meet a cell's
# pins. A placement blockage there instead left the rows' end caps inside
# it, and detailed placement failed its check (route-8 trial).
set clearance [expr { int(6.48 * $dbu) }]
foreach inst $fill_macros {
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set x0 [expr { [$box xMin] - $clearance }]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr { [$box xMax] + $clearance }]
  }
  set y0 [expr { [$box yMin] - $clearance }]
  set y1 [expr { [$box yMax] + $clearance }]
  set cut [cut_rows $block $x0 $y0 $x1 $y1]
  puts [format "macros: %d rows stop 6.48 um from the pins of %s" $cut [$inst getName]]
}

# ============================================================================
# grt_post.tcl - routing layers, slice crossings on M7, blockages removed
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]

# ----------------------------------------------------------------------------
# Top layer
# ----------------------------------------------------------------------------
# The router had M8 at no capacity (grt_layers.tcl). The detailed router takes
# its layers from the database, so they are set back, and a guide on M8
# stops the stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set above 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
      incr above
    }
  }
}
if { $above > 0 } {
  error "grt_post: $above guides above $::env(MAX_ROUTING_LAYER)"
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# A guide of the global router runs on one layer from end to end, and with
# the blockages it still left about a fifth of its guide length over the
# slices on M3 or M5, where the slice's obstruction leaves no track (route-3
# trial: 165 nets after five extra iterations). The part of such a guide
# over a slice is moved to M7 here, with a via stack at each end, so that
# the detailed router starts from a route that exists.
set outlines {}
foreach blockage $::leie_slice_blockages {
  set box [$blockage getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { $outline ni $outlines } {
    lappend outlines $outline
  }
}

proc stack_guides { net layer top_layer x0 y0 x1 y1 } {
  set level [$layer getRoutingLevel]
  set tech  [ord::get_db_tech]
  while { $level <= [$top_layer getRoutingLevel] } {
    set stack_layer [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $stack_layer $stack_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    incr level
  }
}

set moved_nets 0
set moved_guides 0
set left_guides 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set touched 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if { [$layer getRoutingLevel] >= [$top_layer getRoutingLevel] } {
      continue
    }
    set box [$guide getBox]
    set gx0 [$box xMin]
    set gy0 [$box yMin]
    set gx1 [$box xMax]
    set gy1 [$box yMax]
    set cx  [expr { ($gx0 + $gx1) / 2 }]
    set cy  [expr { ($gy0 + $gy1) / 2 }]
    set vertical [expr { [$layer getDirection] == "VERTICAL" }]
    foreach outline $outlines {
      lassign $outline sx0 sy0 sx1 sy1
      if { !$vertical } {
        if { $cy > $sy0 && $cy < $sy1 && $gx1 - $gx0 > 3 * ($gy1 - $gy0)
             && min($gx1, $sx1) - max($gx0, $sx0) > 3 * ($gy1 - $gy0) } {
          incr left_guides
          break
        }
        continue
      }
      if { $cx <= $sx0 || $cx >= $sx1 || $gy1 <= $sy0 || $gy0 >= $sy1 } {
        continue
      }
      set cell [expr { $gx1 - $gx0 }]
      # gcells whose centre lies over the slice
      set first [expr { max(0, int(ceil(double($sy0 - $gy0 - $cell / 2) / $cell))) }]
      set last  [expr { min(($gy1 - $gy0) / $cell - 1, int(floor(double($sy1 - $gy0 - $cell / 2) / $cell))) }]
      if { $last - $first < 2 } {
        continue
      }
      set inner0 [expr { $gy0 + $first * $cell }]
      set inner1 [expr { $gy0 + ($last + 1) * $cell }]
      odb::dbGuide_create $net $top_layer $top_layer [odb::new_Rect $gx0 $inner0 $gx1 $inner1] 0
      stack_guides $net $layer $top_layer $gx0 $inner0 $gx1 [expr { $inner0 + $cell }]
      stack_guides $net $layer $top_layer $gx0 [expr { $inner1 - $cell }] $gx1 $inner1
      if { $gy0 < $inner0 } {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 [expr { $inner0 + $cell }]] 0
      }
      if { $gy1 > $inner1 } {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 [expr { $inner1 - $cell }] $gx1 $gy1] 0
      }
      odb::dbGuide_destroy $guide
      incr moved_guides
      set touched 1
      break
    }
  }
  incr moved_nets $touched
}
puts "grt_post: $moved_guides guides over the slices moved to [$top_layer getName] on $moved_nets nets"
puts "grt_post: $left_guides horizontal guides over the slices left as they are"

# ----------------------------------------------------------------------------
# Slice blockages
# ----------------------------------------------------------------------------
foreach blockage $::leie_slice_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "grt_post: [llength $::leie_slice_blockages] slice blockages removed"

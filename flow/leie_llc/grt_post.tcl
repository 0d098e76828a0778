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

# ----------------------------------------------------------------------------
# Slice edge strips
# ----------------------------------------------------------------------------
# A slice's abstract obstructs each layer that it uses (M1 to M6) over the
# bounding box of its shapes. That box stops at the slice's core edge,
# 0.54 um inside its outline, on the three sides without pins, and the
# slice's M6 supply stripes end on that edge. The detailed router took the
# strips between box and outline for the top's wires: scan_out[2] and [5]
# ran on M6 at 0.033 um from slice 0's stripe ends (route-17 trial), and
# the M6 bends (the kit's M6.AUX.3) in the GDS of commit 5efebd6 lay on
# those stripe ends at x = 167.508 um. Routing obstructions over the strips, on
# each layer that the abstract obstructs, keep the top's wires outside the
# outline on the slice's layers. They stay in the database for the repair
# round's route; a strip that already has its obstruction is left as it is.
# The guides still cross the strips: 49 of route-18's 94 violations after
# its main route were shorts of 11 nets with these obstructions.
proc leie_strip_obstruction { block layer x0 y0 x1 y1 } {
  if { $x1 <= $x0 || $y1 <= $y0 } {
    return 0
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $layer && [$box xMin] == $x0 && [$box yMin] == $y0
         && [$box xMax] == $x1 && [$box yMax] == $y1 } {
      return 0
    }
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  return 1
}

set strips 0
set strip_slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "leie_slice" } {
    continue
  }
  incr strip_slices
  set outline [$inst getBBox]
  set orient  [$inst getOrient]
  set width   [$master getWidth]
  set height  [$master getHeight]
  set covered [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
      continue
    }
    # the obstruction in the top's coordinates, for the four orientations
    # that macros.tcl gives the slices
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    switch -- $orient {
      R0   { set rect [list $bx0 $by0 $bx1 $by1] }
      MX   { set rect [list $bx0 [expr { $height - $by1 }] $bx1 [expr { $height - $by0 }]] }
      MY   { set rect [list [expr { $width - $bx1 }] $by0 [expr { $width - $bx0 }] $by1] }
      R180 { set rect [list [expr { $width - $bx1 }] [expr { $height - $by1 }] [expr { $width - $bx0 }] [expr { $height - $by0 }]] }
      default { error "grt_post: [$inst getName] has orientation $orient" }
    }
    lassign $rect rx0 ry0 rx1 ry1
    set rx0 [expr { $rx0 + [$outline xMin] }]
    set rx1 [expr { $rx1 + [$outline xMin] }]
    set ry0 [expr { $ry0 + [$outline yMin] }]
    set ry1 [expr { $ry1 + [$outline yMin] }]
    set name [$layer getName]
    if { [dict exists $covered $name] } {
      lassign [dict get $covered $name] layer x0 y0 x1 y1
      dict set covered $name [list $layer [expr { min($x0, $rx0) }] [expr { min($y0, $ry0) }] \
        [expr { max($x1, $rx1) }] [expr { max($y1, $ry1) }]]
    } else {
      dict set covered $name [list $layer $rx0 $ry0 $rx1 $ry1]
    }
  }
  if { [dict size $covered] == 0 } {
    error "grt_post: no obstruction in [$master getName]'s abstract"
  }
  set sx0 [$outline xMin]
  set sy0 [$outline yMin]
  set sx1 [$outline xMax]
  set sy1 [$outline yMax]
  dict for {name box} $covered {
    lassign $box layer x0 y0 x1 y1
    if { $x0 < $sx0 || $y0 < $sy0 || $x1 > $sx1 || $y1 > $sy1 } {
      error "grt_post: [$inst getName]'s $name obstruction reaches outside its outline"
    }
    incr strips [leie_strip_obstruction $block $layer $sx0 $sy0 $x0 $sy1]
    incr strips [leie_strip_obstruction $block $layer $x1 $sy0 $sx1 $sy1]
    incr strips [leie_strip_obstruction $block $layer $x0 $sy0 $x1 $y0]
    incr strips [leie_strip_obstruction $block $layer $x0 $y1 $x1 $sy1]
  }
}
if { $strip_slices != 4 } {
  error "grt_post: $strip_slices slices found, expected 4"
}
puts "grt_post: $strips edge strip obstructions added over the slices' open margins"

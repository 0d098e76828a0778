# ============================================================================
# grt_post.tcl - routing layers, slice crossings on M7, jogs off the slices, blockages removed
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
# Jogs over the slices
# ----------------------------------------------------------------------------
# Over a slice only M7 is free, and there is no free horizontal layer. The
# global router still left horizontal guides over the slices where its
# capacity was nil: in route-18's database, 99 guides on M6 and 7 on M4
# and M5 of 40 nets lay wholly inside a slice's outline, port nets that
# step between two M7 columns some 2.5 um inside the south and north
# slice edges, and nets that step from an M7 column over slice 0 or 1 into
# the centre channel. The detailed router cannot leave its guides by that
# far, and shorted those nets with the slice's obstructions and supply
# stripes (route-18: 49 of the main route's 94 violations). Each such
# horizontal guide moves to the nearest row of gcells that lies wholly
# outside the slices (the die's margin or the band), with an M7 guide
# down each of its two end columns between the old row and the new, and a
# via stack at each end of the new row. The lower guides at the old row's
# ends, inside the slice, go. A horizontal guide of one gcell, part of a
# via stack over a slice (some of them made by the crossing move above),
# moves the same way, so that the stack stands in the free row. A guide
# over a pin of its net stays.
proc leie_inside { x0 y0 x1 y1 outline } {
  lassign $outline sx0 sy0 sx1 sy1
  set cx [expr { ($x0 + $x1) / 2 }]
  set cy [expr { ($y0 + $y1) / 2 }]
  return [expr { $cx > $sx0 && $cx < $sx1 && $cy > $sy0 && $cy < $sy1 }]
}

proc leie_add_guide { net layer x0 y0 x1 y1 } {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if { [$guide getLayer] == $layer && [$box xMin] == $x0 && [$box yMin] == $y0
         && [$box xMax] == $x1 && [$box yMax] == $y1 } {
      return
    }
  }
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

proc leie_free_row { gy0 cell outline outlines die } {
  lassign $outline sx0 sy0 sx1 sy1
  set below [expr { int(floor(double($sy0 - $gy0) / $cell)) - 1 }]
  set above [expr { int(ceil(double($sy1 - $gy0) / $cell)) }]
  set rows {}
  foreach step [lsort -command { apply {{a b} { expr { abs($a) - abs($b) } }} } [list $below $above]] {
    set ny0 [expr { $gy0 + $step * $cell }]
    set ny1 [expr { $ny0 + $cell }]
    if { $ny0 < [$die yMin] || $ny1 > [$die yMax] } {
      continue
    }
    set clear 1
    foreach other $outlines {
      lassign $other ox0 oy0 ox1 oy1
      if { $ny0 < $oy1 && $ny1 > $oy0 } {
        set clear 0
      }
    }
    if { $clear } {
      return [list $ny0 $ny1]
    }
  }
  error "grt_post: no free row beside the slice at [expr { $gy0 }]"
}

# Guides of a net as {level x0 y0 x1 y1}, and the number of groups that they
# form: two guides join where they lie on one layer and touch, or on
# neighbouring layers and overlap. The detailed router stops on a net whose
# guides do not join up (DRT-0218).
proc leie_guide_list { net } {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc leie_groups { guides } {
  set count [llength $guides]
  for { set i 0 } { $i < $count } { incr i } {
    set parent($i) $i
  }
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $guides $i] li ax0 ay0 ax1 ay1
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $guides $j] lj bx0 by0 bx1 by1
      if { $li == $lj } {
        set joined [expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }]
      } elseif { abs($li - $lj) == 1 } {
        set joined [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
      } else {
        continue
      }
      if { !$joined } {
        continue
      }
      set a $i
      while { $parent($a) != $a } { set a $parent($a) }
      set b $j
      while { $parent($b) != $b } { set b $parent($b) }
      set parent($a) $b
    }
  }
  set roots 0
  for { set i 0 } { $i < $count } { incr i } {
    incr roots [expr { $parent($i) == $i }]
  }
  return $roots
}

set die [$block getDieArea]
set jogs 0
set kept_nets 0
set stacks 0
set jog_nets 0
set jog_ends 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ends {}
  set touched 0
  set before [leie_guide_list $net]
  set saved [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }]
  set net_jogs 0
  set net_stacks 0
  set net_ends 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if { [$layer getDirection] != "HORIZONTAL"
         || [$layer getRoutingLevel] >= [$top_layer getRoutingLevel] } {
      continue
    }
    set box [$guide getBox]
    set gx0 [$box xMin]
    set gy0 [$box yMin]
    set gx1 [$box xMax]
    set gy1 [$box yMax]
    set cell [expr { $gy1 - $gy0 }]
    set over_pin 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if { $px0 < $gx1 && $px1 > $gx0 && $py0 < $gy1 && $py1 > $gy0 } {
        set over_pin 1
      }
    }
    if { $over_pin } {
      continue
    }
    foreach outline $outlines {
      lassign $outline sx0 sy0 sx1 sy1
      set cy [expr { ($gy0 + $gy1) / 2 }]
      # a row over the slice, with at least one gcell centre over it
      if { $cy <= $sy0 || $cy >= $sy1
           || min($gx1, $sx1) - max($gx0, $sx0) < $cell / 2 } {
        continue
      }
      lassign [leie_free_row $gy0 $cell $outline $outlines $die] ny0 ny1
      leie_add_guide $net $layer $gx0 $ny0 $gx1 $ny1
      foreach column [lsort -unique -integer [list $gx0 [expr { $gx1 - $cell }]]] {
        set cx1 [expr { $column + $cell }]
        leie_add_guide $net $top_layer $column [expr { min($gy0, $ny0) }] $cx1 [expr { max($gy1, $ny1) }]
        for { set level [$layer getRoutingLevel] } { $level <= [$top_layer getRoutingLevel] } { incr level } {
          leie_add_guide $net [$tech findRoutingLayer $level] $column $ny0 $cx1 $ny1
        }
        lappend ends [list $column $gy0 $cx1 $gy1]
      }
      odb::dbGuide_destroy $guide
      if { $gx1 - $gx0 > $cell } {
        incr net_jogs
      } else {
        incr net_stacks
      }
      set touched 1
      break
    }
  }
  if { !$touched } {
    continue
  }
  # At an old end outside the slices (the channel or a margin), the guides
  # that met the moved one there are joined to the new M7 column by a via
  # stack from the lowest of them.
  foreach end [lsort -unique $ends] {
    lassign $end ex0 ey0 ex1 ey1
    set outside 1
    foreach outline $outlines {
      if { [leie_inside $ex0 $ey0 $ex1 $ey1 $outline] } {
        set outside 0
      }
    }
    if { !$outside } {
      continue
    }
    set lowest [$top_layer getRoutingLevel]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if { [$box xMin] < $ex1 && [$box xMax] > $ex0 && [$box yMin] < $ey1 && [$box yMax] > $ey0 } {
        set lowest [expr { min($lowest, [[$guide getLayer] getRoutingLevel]) }]
      }
    }
    for { set level $lowest } { $level <= [$top_layer getRoutingLevel] } { incr level } {
      leie_add_guide $net [$tech findRoutingLayer $level] $ex0 $ey0 $ex1 $ey1
    }
  }
  # the lower guides left at the old ends, where they lie over a slice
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
    if { [list $gx0 $gy0 $gx1 $gy1] ni $ends } {
      continue
    }
    set over_pin 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if { $px0 < $gx1 && $px1 > $gx0 && $py0 < $gy1 && $py1 > $gy0 } {
        set over_pin 1
      }
    }
    foreach outline $outlines {
      if { !$over_pin && [leie_inside $gx0 $gy0 $gx1 $gy1 $outline] } {
        odb::dbGuide_destroy $guide
        incr net_ends
        break
      }
    }
  }
  # A net whose guides fall into more groups than before keeps its own.
  if { [leie_groups [leie_guide_list $net]] > [leie_groups $before] } {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $saved {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
    incr kept_nets
    puts "grt_post: [$net getName] keeps its guides, the move would leave them apart"
    continue
  }
  incr jogs $net_jogs
  incr stacks $net_stacks
  incr jog_ends $net_ends
  incr jog_nets
}
puts "grt_post: $jogs horizontal guides and $stacks single gcells of via stacks over the slices moved to a free row on $jog_nets nets, $jog_ends lower guides at their old ends removed; $kept_nets nets kept their guides"

# Guides on M1 to M6 still wholly over a slice, other than over a pin of
# their net, are counted for the record.
set inside [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if { [$layer getRoutingLevel] >= [$top_layer getRoutingLevel] } {
      continue
    }
    set box [$guide getBox]
    foreach outline $outlines {
      lassign $outline sx0 sy0 sx1 sy1
      if { [$box xMin] >= $sx0 && [$box xMax] <= $sx1 && [$box yMin] >= $sy0 && [$box yMax] <= $sy1 } {
        dict incr inside [$layer getName]
        break
      }
    }
  }
}
puts "grt_post: guides below [$top_layer getName] wholly over a slice after the move: [expr { [dict size $inside] ? $inside : 0 }]"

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
# No guide below M7 lies wholly over a slice after the jog move above.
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

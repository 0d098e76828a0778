# ============================================================================
# eco_grt.tcl - the repair round's global route, as the stage's own
# ============================================================================

# The repair round on the routed database routes the nets that it touched
# with an incremental global route (flow/scripts/route_eco.tcl). It gets
# the stage's slice blockages, layers and capacity (grt_layers.tcl), and
# after it the guides of those nets that cross a slice on M3 or M5 move to
# M7 and the blockages go (grt_post.tcl), as after the stage's own route.
# Route-15's round, which had the layers and capacity only, routed 564
# nets and its detailed route ended at 440 violations, 328 of the 375
# placed ones between x = 150 and 200 um in the band, by the mouth of the
# centre channel between slices 0 and 1. In route-16 the blockages put
# the round's port crossings on M7 already, and the move found none; its
# route still stopped converging at that mouth (runs/route-16.rst).
source $::env(LEVEL_DIR)/grt_layers.tcl

# The round's cells and nets are written to a report
# (5_2_route_eco_moves.rpt): each cell that the repair and legalization
# moved or added, with its distance, and each net without wires, which
# the round routes, with the box of its pins.
proc leie_eco_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

proc leie_eco_report { before } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set channel [open $::env(REPORTS_DIR)/5_2_route_eco_moves.rpt w]
  set moved 0
  set added 0
  set distance 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    if { ![dict exists $before $name] } {
      puts $channel [format "cell added %s %s at %.3f %.3f" $name $master \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      incr added
      continue
    }
    lassign [dict get $before $name] x0 y0
    if { $x0 == $x && $y0 == $y } {
      continue
    }
    set step [expr { (abs($x - $x0) + abs($y - $y0)) / double($dbu) }]
    set distance [expr { $distance + $step }]
    puts $channel [format "cell moved %s %s from %.3f %.3f to %.3f %.3f by %.3f" $name $master \
      [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $step]
    incr moved
  }
  set routed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] != "NULL" } {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if { [llength $boxes] == 0 } {
      continue
    }
    set x0 [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu) }]
    set y0 [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu) }]
    set x1 [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) }]
    set y1 [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu) }]
    puts $channel [format "net routed %s pins %d box %.3f %.3f %.3f %.3f" [$net getName] \
      [llength $boxes] $x0 $y0 $x1 $y1]
    incr routed
  }
  puts $channel [format "total cells moved %d by %.1f um, cells added %d, nets routed %d" \
    $moved $distance $added $routed]
  close $channel
  puts [format "eco_grt: %d cells moved by %.1f um, %d added, %d nets to route" \
    $moved $distance $added $routed]
}

# With LEIE_ECO_ROUTE_ALL = 1 the round's detailed route starts afresh from
# every net's guide: the wires of all signal and clock nets are removed
# after the incremental global route, and the guides stay. The router then
# works as in the stage's own route, free to move any net, where otherwise
# it routes the touched nets among the others' wires.
proc leie_eco_clear_wires { } {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_grt: wires of all $cleared routed nets removed, their guides kept"
}

if { [info commands leie_eco_global_route] == "" } {
  rename global_route leie_eco_global_route
  proc global_route { args } {
    if { "-start_incremental" in $args } {
      set ::leie_eco_before [leie_eco_places]
    }
    if { "-end_incremental" in $args } {
      leie_eco_report $::leie_eco_before
    }
    leie_eco_global_route {*}$args
    if { "-end_incremental" in $args } {
      source $::env(LEVEL_DIR)/grt_post.tcl
      if { [info exists ::env(LEIE_ECO_ROUTE_ALL)] && $::env(LEIE_ECO_ROUTE_ALL) } {
        leie_eco_clear_wires
      }
    }
  }
}

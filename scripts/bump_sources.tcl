# ============================================================================
# bump_sources.tcl - sign-off supply sources under the top's bumps
# ============================================================================

# The bumps of each rail lie on a 40 um grid, VDD from (20, 20) um and VSS
# staggered by 20 um in both directions. Each bump is a 16 um pad, and its
# sources are points every 4 um along each of the rail's M9 straps under
# it. The table replaces the lines between the two bump source markers in
# the [power] section of BUMP_CONFIG, the top's sign-off configuration.

read_db $::env(BUMP_ODB)
set table {}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]

set pitch     40.0
set half_pad  8.0
set step      4.0
set origins   [dict create VDD {20.0 20.0} VSS {40.0 40.0}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "bump_sources: no supply net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps [list [expr { ([$wire xMin] + [$wire xMax]) / 2.0 / $dbu }] \
        [expr { [$wire yMin] / double($dbu) }] [expr { [$wire yMax] / double($dbu) }]]
    }
  }
  if { [llength $straps] == 0 } {
    error "bump_sources: no M9 straps on $net_name"
  }

  lassign [dict get $origins $net_name] x0 y0
  set points {}
  set bumps 0
  for { set y $y0 } { $y + $half_pad <= $die_height } { set y [expr { $y + $pitch }] } {
    for { set x $x0 } { $x + $half_pad <= $die_width } { set x [expr { $x + $pitch }] } {
      set covered 0
      foreach strap $straps {
        lassign $strap strap_x low high
        if { abs($strap_x - $x) > $half_pad } {
          continue
        }
        for { set offset -$half_pad } { $offset <= $half_pad } { set offset [expr { $offset + $step }] } {
          set point_y [expr { $y + $offset }]
          if { $point_y >= $low && $point_y <= $high } {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            set covered 1
          }
        }
      }
      incr bumps $covered
    }
  }
  if { $bumps == 0 } {
    error "bump_sources: no $net_name bump covers an M9 strap"
  }
  lappend table "# $net_name: $bumps bumps, [llength $points] points"
  lappend table "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}

# configuration
set begin "# bump sources begin: written by scripts/bump_sources.tcl"
set end   "# bump sources end"
set channel [open $::env(BUMP_CONFIG)]
set text [read $channel]
close $channel
set first [string first $begin $text]
set last  [string first $end $text]
if { $first < 0 || $last < $first } {
  error "bump_sources: no bump source markers in $::env(BUMP_CONFIG)"
}
set text [string replace $text $first [expr { $last - 1 }] "$begin\n[join $table \n]\n"]
set channel [open $::env(BUMP_CONFIG) w]
puts -nonewline $channel $text
close $channel
puts "bump_sources: $::env(BUMP_CONFIG) updated"

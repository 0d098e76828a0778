# ============================================================================
# check_floorplan.tcl - placed level against floorplan and scan targets
# ============================================================================

# Run by openroad with CHECK_LEVEL (leie_slice or leie_llc), CHECK_ODB and
# CHECK_CONFIG in the environment. Any missing input is an error, not a pass.
foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
set level $::env(CHECK_LEVEL)
if { $level ni {leie_slice leie_llc} } {
  puts "check_floorplan: unknown level $level"
  exit 2
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set passed 0
set failed 0

proc expect { condition item detail } {
  global passed failed
  if { [uplevel 1 [list expr $condition]] } {
    incr passed
    puts "PASS  $item  $detail"
  } else {
    incr failed
    puts "FAIL  $item  $detail"
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# The level's settings as written, with the files that it includes first.
# make's expansion is not applied.
proc read_settings { path } {
  global settings
  set config [open $path r]
  set lines  [split [read $config] "\n"]
  close $config
  foreach line $lines {
    if { [regexp {^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$} $line -> included] } {
      read_settings [file join [file dirname $path] $included]
    } elseif { [regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
      dict set settings $key $value
    }
  }
}

set settings {}
read_settings $::env(CHECK_CONFIG)

proc setting { key } {
  global settings
  if { ![dict exists $settings $key] } {
    puts "check_floorplan: $key is not set in $::env(CHECK_CONFIG)"
    exit 2
  }
  return [dict get $settings $key]
}

set top_layer  [dict get {leie_slice M6 leie_llc M7} $level]
set chain_goal [dict get {leie_slice 4 leie_llc 16} $level]
expect { [setting MAX_ROUTING_LAYER] == $top_layer } settings/max_routing_layer \
  "[setting MAX_ROUTING_LAYER], wanted $top_layer"
expect { [setting SCAN_CHAINS] == $chain_goal } settings/scan_chains \
  "[setting SCAN_CHAINS], wanted $chain_goal"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

expect { [$block getName] == $level } design/name "[$block getName]"

# instances by kind
set macros     {}
set flops      {}
set plain      {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match FILL* $name] || [string match DECAP* $name] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match SDFH* $name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    lappend plain $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core_area   [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
if { $level == "leie_slice" } {
  expect { $utilization >= 52.0 && $utilization <= 60.0 } utilization \
    [format "%.1f%%, wanted 56%% (52 to 60 at placement)" $utilization]
} else {
  puts [format "INFO  utilization  %.1f%%" $utilization]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
expect { [llength $high_pins] == 0 } layers/pins "[llength $high_pins] signal pins above $top_layer"

set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_goal   [dict get {leie_slice M6 leie_llc M9} $level]
expect { $supply_layers == $supply_goal } layers/supply_pins "on {$supply_layers}, wanted $supply_goal"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# legal and apart
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  expect { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } macro/fixed/$name [$inst getPlacementStatus]
  expect { [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] } \
    macro/inside/$name "[um [$box xMin]] [um [$box yMin]]"
  expect { [$box xMin] % 54 == 0 } macro/site_grid/$name "x [um [$box xMin]] on the 0.054 um site grid"
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
         [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other getName] > $name } {
      expect 0 macro/overlap/$name "overlaps [$other getName]"
    }
  }
}

# keep-outs
# No cell stands within the row halo of a macro.
set halo_x [expr { int([setting MACRO_ROWS_HALO_X] * $dbu) - 1 }]
set halo_y [expr { int([setting MACRO_ROWS_HALO_Y] * $dbu) - 1 }]
foreach inst $macros {
  set box  [$inst getBBox]
  set near 0
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] isBlock] } {
      continue
    }
    set cell_box [$cell getBBox]
    if { [$cell_box xMax] > [$box xMin] - $halo_x && [$cell_box xMin] < [$box xMax] + $halo_x &&
         [$cell_box yMax] > [$box yMin] - $halo_y && [$cell_box yMin] < [$box yMax] + $halo_y } {
      incr near
    }
  }
  expect { $near == 0 } macro/keepout/[$inst getName] "$near cells within the halo"
}

# pin sides
# A fakeram's pins are on its west side in R0. They must face open space of
# at least 4 um, never the die edge or another macro.
proc pin_side { inst } {
  return [expr { [$inst getOrient] in {R0 MX} ? "west" : "east" }]
}
foreach inst $macros {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [pin_side $inst] == "west" } {
    set x1 [expr { [$box xMin] - 4 * $dbu }]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr { [$box xMax] + 4 * $dbu }]
  }
  set open [expr { $x1 >= [$die xMin] && $x2 <= [$die xMax] }]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMax] > $x1 && [$other_box xMin] < $x2 &&
         [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] } {
      set open 0
    }
  }
  expect $open macro/pins_open/[$inst getName] "[$inst getOrient], pins [pin_side $inst]"
}

if { $level == "leie_slice" } {
  # The tag macro lies nearest the band edge, on the west edge.
  set lowest ""
  foreach inst $macros {
    if { $lowest == "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin] } {
      set lowest $inst
    }
  }
  expect { [[$lowest getMaster] getName] == "fakeram7_64x256" && [[$lowest getBBox] xMin] == [$core xMin] } \
    macro/tag_at_band [$lowest getName]

  # Every macro stands against the north or the west edge of the core.
  foreach inst $macros {
    set box [$inst getBBox]
    expect { [$box xMin] == [$core xMin] || [$core yMax] - [$box yMax] < 2 * $dbu } \
      macro/outer_edge/[$inst getName] "[um [$box xMin]] [um [$box yMax]]"
  }
} else {
  # Slices by quadrant and orientation, channels of 10 um at most.
  set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set wanted   {0 {west south MX} 1 {east south R180} 2 {west north R0} 3 {east north MY}}
  set slices   {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "leie_slice" } {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
      dict set slices $index $inst
    }
  }
  expect { [lsort [dict keys $slices]] == {0 1 2 3} } slices/count "[dict size $slices] slices"
  dict for {index inst} $slices {
    lassign [dict get $wanted $index] side_x side_y orientation
    set box   [$inst getBBox]
    set at_x  [expr { ([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east" }]
    set at_y  [expr { ([$box yMin] + [$box yMax]) / 2 < $centre_y ? "south" : "north" }]
    expect { $at_x == $side_x && $at_y == $side_y && [$inst getOrient] == $orientation } \
      slices/place/$index "$at_x $at_y [$inst getOrient], wanted $side_x $side_y $orientation"
  }
  if { [dict size $slices] == 4 } {
    set centre_gap [expr { [[[dict get $slices 1] getBBox] xMin] - [[[dict get $slices 0] getBBox] xMax] }]
    set east_gap   [expr { [$die xMax] - [[[dict get $slices 3] getBBox] xMax] }]
    expect { $centre_gap > 0 && $centre_gap <= 10 * $dbu } channel/centre "[um $centre_gap] um"
    expect { $east_gap >= 9.9 * $dbu && $east_gap <= 10 * $dbu } channel/east "[um $east_gap] um"
    set band_low  [[[dict get $slices 0] getBBox] yMax]
    set band_high [[[dict get $slices 2] getBBox] yMin]
    set outside 0
    foreach cell [$block getInsts] {
      set cell_box [$cell getBBox]
      if { ![[$cell getMaster] isBlock] && ([$cell_box yMin] < $band_low || [$cell_box yMax] > $band_high) } {
        incr outside
      }
    }
    expect { $outside == 0 } channel/plain "$outside cells outside the band"
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc port_side { bterm } {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box xMin] <= [$die xMin] } { return left }
  if { [$box xMax] >= [$die xMax] } { return right }
  if { [$box yMin] <= [$die yMin] } { return bottom }
  if { [$box yMax] >= [$die yMax] } { return top }
  return inside
}

if { $level == "leie_slice" } {
  set groups [list "*" bottom [expr { 0.25 * [$die dx] }] [$die xMax]]
} else {
  # Ports 0 and 1 lie near the centre of the south edge: within 120 um of
  # it, the span that their 780 pins need on M7 (flow/leie_llc/pins.tcl).
  # The clock pin stands on the west edge within 2 um of the band's middle,
  # where the trunk starts in the band's first row (pins.tcl, route-5).
  set slice_box [[dict get $slices 3] getBBox]
  set groups [list \
    {cl0_* cl1_*} bottom [expr { $centre_x - 120 * $dbu }] [expr { $centre_x + 120 * $dbu }] \
    {cl2_* cl3_*} left   $band_low $band_high \
    {mesh_*}      top    [$slice_box xMin] [$slice_box xMax] \
    {rst_n strap_cluster_id* scan_*} bottom [expr { $centre_x - 10 * $dbu }] [expr { $centre_x + 10 * $dbu }] \
    {clk}         left   [expr { ($band_low + $band_high) / 2 - 2 * $dbu }] [expr { ($band_low + $band_high) / 2 + 2 * $dbu }]]
}
foreach {patterns side low high} $groups {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr { $side in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
    if { [port_side $bterm] != $side || $along < $low || $along > $high } {
      lappend wrong [$bterm getName]
    }
  }
  expect { $count > 0 && [llength $wrong] == 0 } pins/[lindex $patterns 0] \
    "$count ports, [llength $wrong] off $side [um $low] to [um $high] um [lrange $wrong 0 3]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
expect { [llength $plain] == 0 && [llength $flops] > 0 } scan/flops \
  "[llength $flops] scan flops, [llength $plain] without scan"

# Each chain runs from scan_in[k] through SI and QN, and through one slice
# at the top, to scan_out[k]. Buffers and inverters that repair put on the
# way are passed through.
proc next_hop { net end } {
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { [$end getNet] == $net } {
      return end
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" || [string match {scan_in\[*} $pin] } {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set lengths {}
set chained 0
for { set chain 0 } { $chain < $chain_goal } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end  [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || $end == "NULL" || [$port getNet] == "NULL" } {
    expect 0 scan/chain/$chain "no port"
    continue
  }
  set net    [$port getNet]
  set length 0
  set hops   0
  set ended  0
  while { $length < 100000 } {
    set load [next_hop $net $end]
    if { $load == "end" } {
      set ended 1
      break
    }
    if { $load == "" } {
      break
    }
    set inst [$load getInst]
    if { [[$inst getMaster] isBlock] } {
      regexp {\[([0-9]+)\]} [[$load getMTerm] getName] -> bit
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      incr hops
    } else {
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    if { $net == "NULL" } {
      break
    }
  }
  set hops_goal [expr { $level == "leie_llc" ? 1 : 0 }]
  expect { $ended && $hops == $hops_goal } scan/chain/$chain "$length flops, $hops slices"
  lappend lengths $length
  incr chained $length
}
if { [llength $lengths] > 0 } {
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  expect { $spread <= 1 } scan/balance "lengths $lengths"
  expect { $chained == [llength $flops] } scan/all_flops "$chained of [llength $flops] flops chained"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]

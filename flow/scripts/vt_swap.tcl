# ============================================================================
# vt_swap.tcl - threshold swaps on the routed database, no new wires
# ============================================================================

# Extraction here read setup 5.4 ps and hold 2.5 ps better than sign-off
# on the slice (route-2), so setup paths under 10 ps and hold paths under
# 5 ps count as failing. The last setup, hold and slew misses after detailed routing are mended by
# swapping cells between their LVT, RVT and SLVT flavors. The flavors of a
# cell share its outline and pins and differ only in implant layers, so the
# routing stays as it is. Setup and slew take the faster flavor (RVT to
# LVT to SLVT) of each cell on a failing path or driving a pin over the
# slew limit; hold takes the slower flavor (SLVT to LVT to RVT) of the
# launching cell where that keeps its setup slack. The parasitics are
# extracted once, since no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(FLOW_SCRIPTS)/extract.tcl
leie_extract $::env(RESULTS_DIR)/5_4_vt_swap.spef

# The instance of a pin, from its full name; none for a port.
proc pin_inst { pin } {
  global block
  if { ![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name] } {
    return NULL
  }
  return [$block findInst $name]
}

proc slack_line { tag } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "vt_swap: %s setup %.1f ps, hold %.1f ps" $tag $setup $hold]
}
slack_line before
report_check_types -max_slew -violators -digits 3 > $::env(REPORTS_DIR)/5_4_vt_swap_slew_before.rpt

# Flavor order from slow to fast.
set flavors {R L SL}
proc flavor_of { master_name } {
  if { [regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavor] } {
    return [list $base $flavor]
  }
  return {}
}
# Flops and clock gates keep their flavor. With flops swapped, sign-off
# found 12 M2 wires of the database missing from the GDS beside SDFHx1
# flops (signoff-3); with flops left out the same 12 were missing, and the
# unswapped database written back the same way passed (route-2). The
# cause is not found, so the flow runs this script only with VT_SWAP=1.
proc swap_flavor { inst step } {
  global db flavors
  if { [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] } {
    return 0
  }
  set parts [flavor_of [[$inst getMaster] getName]]
  if { $parts == {} } {
    return 0
  }
  lassign $parts base flavor
  set index [expr { [lsearch $flavors $flavor] + $step }]
  if { $index < 0 || $index >= [llength $flavors] } {
    return 0
  }
  set master [$db findMaster "${base}_ASAP7_75t_[lindex $flavors $index]"]
  if { $master == "NULL" } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# A cell whose output has less than 20 ps of hold slack keeps its flavor,
# since a faster cell there turns a setup repair into a hold miss: one
# round without that guard took setup from -15.7 to +12.9 ps and hold
# from +1.1 to -16.1 ps.
proc hold_room { inst } {
  set room 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "" } {
      continue
    }
    set slack [get_property $pin slack_min]
    if { $slack != "" && $slack != "INF" } {
      set room [expr { min($room, $slack) }]
    }
  }
  return $room
}

set swaps 0
for { set round 0 } { $round < 6 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 10]
  if { [llength $paths] == 0 } {
    break
  }
  # The paths are read to the end before any other timing query, which
  # would free them.
  set candidates {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set inst [pin_inst $pin]
      if { $inst == "NULL" || [[$inst getMaster] isBlock] || [info exists done($inst)] } {
        continue
      }
      set done($inst) 1
      lappend candidates [$inst getName]
    }
  }
  set chosen [lmap name $candidates { expr { [hold_room [$block findInst $name]] >= 20.0 ? $name : [continue] } }]
  set changed 0
  foreach name $chosen {
    incr changed [swap_flavor [$block findInst $name] 1]
  }
  incr swaps $changed
  slack_line "setup round $round, $changed cells faster"
  if { $changed == 0 } {
    break
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
set slew_swaps 0
set slew_pins {}
set slew_report $::env(REPORTS_DIR)/5_4_vt_swap_slew_mid.rpt
report_check_types -max_slew -violators -digits 3 > $slew_report
set channel [open $slew_report]
set slew_text [read $channel]
close $channel
foreach line [split $slew_text "\n"] {
  if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
    lappend slew_pins $name
  }
}
foreach name [lsort -unique $slew_pins] {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    error "vt_swap: slew pin $name not found"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [pin_inst $driver]
    if { $inst != "NULL" && ![[$inst getMaster] isBlock] && ![info exists slew_done($inst)] } {
      set slew_done($inst) 1
      incr slew_swaps [swap_flavor $inst 1]
    }
  }
}
puts "vt_swap: $slew_swaps slew drivers faster"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# A launching cell goes one flavor slower unless that lowers the worst
# setup slack, in which case it is put back.
set hold_swaps 0
set starts {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
  set inst [pin_inst [lindex [[$path path] pins] 0]]
  if { $inst != "NULL" && ![[$inst getMaster] isBlock] } {
    lappend starts [$inst getName]
  }
}
foreach name [lsort -unique $starts] {
  set inst [$block findInst $name]
  set setup_before [sta::worst_slack_cmd max]
  if { [swap_flavor $inst -1] } {
    if { [sta::worst_slack_cmd max] < $setup_before } {
      swap_flavor $inst 1
    } else {
      incr hold_swaps
    }
  }
}
puts "vt_swap: $hold_swaps launching cells slower for hold"

slack_line after
report_check_types -max_slew -violators -digits 3 > $::env(REPORTS_DIR)/5_4_vt_swap_slew_after.rpt
puts "vt_swap: [expr { $swaps + $slew_swaps + $hold_swaps }] cells swapped"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

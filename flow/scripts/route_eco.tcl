# ============================================================================
# route_eco.tcl - repair round on the routed database
# ============================================================================

# Detailed routing leaves a few slews over Liberty's limit and a few paths
# short of the global-route estimate. This round repairs them on extracted
# parasitics. Cells that the repair leaves alone are locked while the new
# and resized ones are legalized, and only the nets whose pins changed or
# moved lose their wires.
if { !$::env(LEIE_ROUTE_ECO) } {
  return
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction runs in a session of its own on the database just written.
# It drops the router's patches from the database that it reads (71,276 of
# them on route-2's), and a detailed route after it in the same session
# stood at 751,607 violations 40% into its first pass.
proc eco_extract { eco_base } {
  write_db ${eco_base}.odb
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 >& ${eco_base}_extract.log << "
    read_db ${eco_base}.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef ${eco_base}.spef
  "
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${eco_base}.spef
  }
  report_check_types -max_slew -max_capacitance -violators -digits 3 > ${eco_base}.rpt
}
# ----------------------------------------------------------------------------
# Cells and net pins
# ----------------------------------------------------------------------------
# A threshold swap keeps the outline and the pins, since the kit's R, L and
# SL libraries differ only in their implant layers. It leaves the cell in
# place and its nets on their wires.
proc cell_state { inst } {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [cell_state $inst]"
  }
  return [lsort $pins]
}

# The router can stop on a pin of an untouched net that a moved cell left
# without an access point (DRT-1231). That net loses its wires too, and the
# route is run again. The error names the pin only in the stage's log,
# which keeps its temporary name until the stage ends.
proc access_error_pin { } {
  set log_name [expr { [info exists ::env(LEIE_ECO_LOG)] ? $::env(LEIE_ECO_LOG) : "5_2_route.tmp.log" }]
  set channel [open $::env(LOG_DIR)/$log_name]
  set pin_name ""
  foreach line [split [read $channel] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  close $channel
  return $pin_name
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round extracts the routed database, repairs, and routes the nets
# that it touched. The touched nets are judged on the wires that the round
# then replaces: slice-5's round read +31.5 ps on its own extraction, and
# sign-off read -4.6 ps on a net whose new wire had 29.0 fF for 23.3 fF
# (runs/slice-5.rst), where this extraction read +1.7 ps after the route
# (run s5r2). A level may allow further rounds (LEIE_ECO_ROUNDS, 1 unless
# set); a further round starts only when the extraction of the last
# round's route reads less than half of a margin, or a slew or capacitance
# violation.
set eco_rounds [expr { [info exists ::env(LEIE_ECO_ROUNDS)] ? $::env(LEIE_ECO_ROUNDS) : 1 }]
for { set eco_round 1 } { $eco_round <= $eco_rounds } { incr eco_round } {
  set eco_base $::env(RESULTS_DIR)/5_2_route_eco[expr { $eco_round == 1 ? "_before" : "_round$eco_round" }]
  eco_extract $eco_base
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  set violations [expr { [file size ${eco_base}.rpt] > 0 }]
  puts [format "route_eco: round %d of %d, extraction: setup %.1f ps, hold %.1f ps, slew/cap violations %s" \
    $eco_round $eco_rounds $setup_slack $hold_slack [expr { $violations ? "yes" : "none" }]]
  if { $eco_round > 1 && $setup_slack >= $::env(LEIE_ECO_SETUP_MARGIN) / 2.0
       && $hold_slack >= $::env(LEIE_ECO_HOLD_MARGIN) / 2.0 && !$violations } {
    puts "route_eco: round $eco_round not needed"
    break
  }

  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # ----------------------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------------------
  # Slew and capacitance are repaired to 5% inside the limits, since this
  # extraction read route-2's slews exactly as sign-off did. The setup and
  # hold margins are the level's (LEIE_ECO_SETUP_MARGIN, LEIE_ECO_HOLD_MARGIN).
  # The touched nets are routed after the extraction, so sign-off reads them
  # on their new wires and can find less slack than the round aimed at.
  # A level can give the incremental route its own layers and capacity
  # (LEIE_ECO_GRT_TCL); the signal layers are set back before the detailed
  # route.
  #
  # The routing stage loads its database without the flow's list of cells
  # not to use, which bars the kit's weak cells for the router's pin access,
  # so the round could take them: route-16's round at the top inserted 68
  # HB1xp67 cells as slew buffers, and slice-8's sized one cell to
  # NAND2x1p5. The list is set again here. The hold pass may use the
  # level's delay cells (LEIE_HOLD_DELAY_CELLS), as the stages before it do.
  if { [info exists ::env(LEIE_ECO_GRT_TCL)] } {
    source $::env(LEIE_ECO_GRT_TCL)
  }
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin $::env(LEIE_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
  set delay_cells {}
  if { [info exists ::env(LEIE_HOLD_DELAY_CELLS)] } {
    set delay_cells [get_lib_cells $::env(LEIE_HOLD_DELAY_CELLS)]
    if { [llength $delay_cells] == 0 } {
      error "route_eco: no delay cells match $::env(LEIE_HOLD_DELAY_CELLS)"
    }
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $::env(LEIE_ECO_HOLD_MARGIN) -setup_margin 0
  if { [llength $delay_cells] > 0 } {
    set_dont_use $delay_cells
  }

  # ----------------------------------------------------------------------------
  # Legalization of new and resized cells
  # ----------------------------------------------------------------------------
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    if { [dict exists $cells_before $name] && [dict get $cells_before $name] == [cell_state $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ----------------------------------------------------------------------------
  # Routing of touched nets
  # ----------------------------------------------------------------------------
  set touched 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $pins_before $name] && [dict get $pins_before $name] == [net_pins $net] } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  # A congested level gives the incremental route its own arguments
  # (LEIE_ECO_GRT_ARGS), since by default it iterates until no overflow is
  # left and fails otherwise.
  puts "route_eco: $touched nets to route again"
  set grt_args [expr { [info exists ::env(LEIE_ECO_GRT_ARGS)] ? $::env(LEIE_ECO_GRT_ARGS) : "" }]
  global_route -end_incremental {*}$grt_args
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if { $touched == 0 } {
    break
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
  if { [info exists ::env(LEIE_ECO_ROUTE_END_ITERATION)] } {
    lappend route_args -droute_end_iter $::env(LEIE_ECO_ROUTE_END_ITERATION)
  }
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    set pin_name [access_error_pin]
    if { $attempt >= 5 || ![string match *DRT-1231* $message] || $pin_name == "" } {
      error "route_eco: detailed route failed: $message"
    }
    # The database's names keep the netlist's escapes (u_mesh_tx/g_slice\[1\]...),
    # which the router's message shows as they are; a name without them is
    # tried after.
    set iterm [$block findITerm $pin_name]
    if { $iterm == "NULL" } {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "route_eco: no net on $pin_name: $message"
    }
    puts "route_eco: DRT-1231 on $pin_name, routing [[$iterm getNet] getName] again"
    if { [[$iterm getNet] getWire] != "NULL" } {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}

# ============================================================================
# route_repair.tcl - slew, setup and hold repair on the routed database
# ============================================================================

# Detailed routing leaves some slews over Liberty's limit and a few paths
# short of the global-route estimate. This round repairs them on extracted
# parasitics, reroutes only the nets whose pins were touched, and writes the
# routed database back for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# a level's own repair limits
if { [file exists $::env(LEVEL_DIR)/repair.tcl] } {
  source $::env(LEVEL_DIR)/repair.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/extract.tcl
leie_extract $::env(RESULTS_DIR)/5_4_repair_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 3 > $::env(REPORTS_DIR)/5_4_slew_before.rpt

# ----------------------------------------------------------------------------
# Net pins before the repair
# ----------------------------------------------------------------------------
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# On the routed database the repair aims at the period itself: the margin
# that the earlier stages keep for routing would touch more nets here.
set ::env(SETUP_SLACK_MARGIN) 0
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute touched nets
# ----------------------------------------------------------------------------
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] == [net_pins $net] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "route_repair: $touched nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

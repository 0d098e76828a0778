# ============================================================================
# grt_pre.tcl - global router layers, blockages and capacity
# ============================================================================

source $::env(LEVEL_DIR)/repair.tcl

# ----------------------------------------------------------------------------
# Repair after global routing
# ----------------------------------------------------------------------------
# Setup repair on the global routes ran for 630 seconds and left the worst
# slack at -78.0 ps (route-3), so the stage repairs hold only, with the
# delay cells (repair.tcl) and a margin of 15 ps. Without it, the slew
# repair's buffers and the global routes left hold at -27.4 ps and 2,268
# endpoints under 15 ps, nearly all port and mesh inputs into registers
# that the tree clocks late; the repair round on the routed database then
# inserted 1,633 hold buffers, and their route did not converge (route-14,
# 6,767 violations after eight passes). The round's extraction read the
# worst hold 2.1 ps under the global-route estimate and 2,067 endpoints
# under 15 ps against its 2,268, so the round's own margin at this level
# lies 5 ps lower (config.mk). At 20 ps,
# 10,252 endpoints fell short, and the repair had worked through 2,860 of
# them in 20 minutes when it was stopped (route-15 trial). The platform has
# no antenna diode (GRT-0246), and the antenna repair, which cannot insert
# one, cleared the global routes, so that the next parasitics estimate
# stopped the stage (EST-0005).
set ::leie_grt_hold_margin 15
if { [info commands leie_repair_passes] == "" } {
  rename repair_timing_helper leie_repair_passes
  proc repair_timing_helper { args } {
    puts "grt_pre: setup repair left out after global routing, hold repaired to $::leie_grt_hold_margin ps"
    set margin $::env(HOLD_SLACK_MARGIN)
    set ::env(HOLD_SLACK_MARGIN) $::leie_grt_hold_margin
    leie_repair_passes -hold {*}$args
    set ::env(HOLD_SLACK_MARGIN) $margin
  }
}
set ::env(SKIP_ANTENNA_REPAIR) 1

# ----------------------------------------------------------------------------
# Router settings
# ----------------------------------------------------------------------------
# The overflow over the slices fell only from 13,479 to 12,951 between the
# fifth and tenth extra iteration (route-3 trial), and the crossings that
# the router leaves on M3 and M5 are moved to M7 after it (grt_post.tcl).
# The stage stops after five and writes its database with the overflow
# reported, to be judged before detailed routing. The flow reads these
# arguments when it calls the router, after this file.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose"

# The flow's incremental routes after each repair take the router's
# defaults, 50 extra iterations with no overflow allowed. The first of them
# was still iterating after 15 minutes and would then have stopped the
# stage, so they get one extra iteration and keep the overflow.
if { [info commands leie_flow_global_route] == "" } {
  rename global_route leie_flow_global_route
  proc global_route { args } {
    if { "-end_incremental" in $args } {
      lappend args -congestion_iterations 1 -allow_congestion
    }
    leie_flow_global_route {*}$args
  }
}

# ----------------------------------------------------------------------------
# Slice blockages, top layer and crossings
# ----------------------------------------------------------------------------
source $::env(LEVEL_DIR)/grt_layers.tcl

# ============================================================================
# cts_post.tcl - top repair cap, then the shared post-tree steps
# ============================================================================

source $::env(LEVEL_DIR)/repair.tcl
source $::env(LEVEL_DIR)/scan_reorder.tcl

# The tree is built and balanced on M5's clock wire figure (cts_pre.tcl),
# but its repair runs on the platform's figure. With M5's figure route-7's
# hold repair after the tree ended at +10 ps, and its database read again
# with the platform's figure showed -44.4 ps at FF, slice 2's response data
# into the response skid; sign-off's extraction then found -68.2 ps on 1,752
# endpoints, against 7,107 repaired (runs/route-7.rst). On three register
# clock paths of route-7's extraction at SS the platform's figure came 29
# and 40 ps early and 28 ps late, M5's 17 to 90 ps early (runs/route-8.rst).
rename repair_timing_helper leie_capped_repair_timing
proc repair_timing_helper { args } {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  puts "cts_post: repair on the platform's clock wire figure"
  leie_capped_repair_timing {*}$args
}
source $::env(FLOW_SCRIPTS)/cts_post.tcl

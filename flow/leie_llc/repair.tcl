# ============================================================================
# repair.tcl - top timing repair, capped
# ============================================================================

# Repair at the top is capped at LEIE_MAX_BUFFER_PERCENT, and a stop is
# logged, so that the layout and its sign-off reports show what is left
# (runs/cts-2.rst). Hold repair was left out while the builder's tree
# spread the top's registers by some 500 ps: it then worked through 10,851
# endpoints for over 20 minutes without inserting a buffer. With the top's
# own tree (clock_tree.tcl) it runs again, after setup.
if { [info commands leie_flow_repair_timing] == "" } {
  rename repair_timing_helper leie_flow_repair_timing
  proc repair_timing_helper { args } {
    if { "-setup" in $args || "-hold" in $args } {
      set passes [list $args]
    } else {
      set passes [list [concat -setup $args] [concat -hold $args]]
    }
    foreach pass $passes {
      # The hold pass may use the kit's delay cells (LEIE_HOLD_DELAY_CELLS),
      # which the flow's list of cells not to use bars with the other weak
      # cells; they are barred again once the pass ends.
      set freed {}
      if { "-hold" in $pass && [info exists ::env(LEIE_HOLD_DELAY_CELLS)] } {
        set freed [get_lib_cells $::env(LEIE_HOLD_DELAY_CELLS)]
        if { [llength $freed] == 0 } {
          error "repair: no delay cells match $::env(LEIE_HOLD_DELAY_CELLS)"
        }
        unset_dont_use $freed
        puts "repair: hold pass with [llength $freed] delay cells"
      }
      if { [catch { leie_flow_repair_timing -max_buffer_percent $::env(LEIE_MAX_BUFFER_PERCENT) {*}$pass } message] } {
        puts "repair: timing repair stopped ($pass): $message"
      }
      if { [llength $freed] > 0 } {
        set_dont_use $freed
      }
    }
  }
}

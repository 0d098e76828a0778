# ============================================================================
# extract.tcl - extracted parasitics of the routed database at each corner
# ============================================================================

# One set of RC rules serves both corners. Each corner reads the SPEF on its
# own, since a single read leaves the fast corner without it.
proc leie_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

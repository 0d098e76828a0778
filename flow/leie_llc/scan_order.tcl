# ============================================================================
# scan_order.tcl - slice chains at the head of the top's chains
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# The RTL drives each slice's scan inputs from the top's scan inputs, and
# the shared stitching put the top's flops ahead of the slice instead. Sign-off
# then found the slices' 16 scan inputs different from the RTL and the
# synthesized netlist (rtl and equiv, route-4 and route-5). Each chain is
# turned round here: the top's scan input feeds the slice, and the slice's
# scan output feeds the top's flops, whose last one drives the scan output.
foreach entry $chains {
  set chain      [lindex $entry 1]
  set slice      [dict get $slices [expr { $chain / $per_slice }]]
  set bit        [expr { $chain % $per_slice }]
  set head_net   [port_net $block "scan_in\[$chain\]"]
  set slice_in   [$slice findITerm "scan_in\[$bit\]"]
  set slice_out  [$slice findITerm "scan_out\[$bit\]"]
  set tail_net   [$slice_in getNet]
  set first_flop {}
  foreach iterm [$head_net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend first_flop $iterm
    }
  }
  if { [llength $first_flop] != 1 || $tail_net == "NULL" || $tail_net == $head_net } {
    error "scan_order: chain $chain has no top flop ahead of its slice"
  }
  set slice_net [$slice_out getNet]
  move_iterm [lindex $first_flop 0] $slice_net
  move_port $block "scan_out\[$chain\]" $tail_net
  move_iterm $slice_in $head_net
}
puts "scan_order: [llength $chains] chains start at their slice"

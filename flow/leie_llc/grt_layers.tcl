# ============================================================================
# grt_layers.tcl - global router's slice blockages, top layer and capacity
# ============================================================================

# Sourced by the global-route stage (grt_pre.tcl) and by the repair round's
# global route (eco_grt.tcl); grt_post.tcl removes the blockages after each.

# ----------------------------------------------------------------------------
# Slice blockages
# ----------------------------------------------------------------------------
# The router's layer assignment put the port and mesh wires that cross a
# slice on M3 and M5, under the slice's obstruction, and left M7 mostly
# free (route-2). Routing blockages over each slice's outline, on the layers
# that its abstract obstructs, make those layers count as full. Blockages of
# the abstract's own rectangles, which stop about half a micron short of
# the outline, did not (route-3). The blockages serve the global router
# only and are removed after it (grt_post.tcl).
set block [ord::get_db_block]
set ::leie_slice_blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "leie_slice" } {
    continue
  }
  set place [$inst getBBox]
  set layers {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getType] == "ROUTING" && $layer ni $layers } {
      lappend layers $layer
    }
  }
  foreach layer $layers {
    lappend ::leie_slice_blockages [odb::dbObstruction_create $block $layer \
      [$place xMin] [$place yMin] [$place xMax] [$place yMax]]
  }
}
if { [llength $::leie_slice_blockages] == 0 } {
  error "grt_layers: no slice obstructions found"
}
puts "grt_layers: [llength $::leie_slice_blockages] slice blockages for the global router"

# ----------------------------------------------------------------------------
# Top layer and capacity
# ----------------------------------------------------------------------------
# Where a macro blocks the layer just under the top routing layer, the
# global router blocks the top layer over it as well. With M7 on top it saw
# no M7 over the slices, read every column there as full (route-8: 158,736
# overflow on M7) and sent 679 of 1,362 port crossings round the slices. M8
# is given to the router at no capacity, so that M7 is not its top layer,
# and grt_post.tcl and the repair round take it back. M7 keeps every
# track, since the router already halves it over a blocked M6. On route-8's
# database this took the overflow to 577, and the first detailed pass of
# the 1,401 port nets alone from 10,516 violations to 581
# (runs/route-8r.rst, section 4).
#
# The clock tree is built and balanced on M5's wire figure (cts_pre.tcl).
# Routed on any layer, route-10's registers came later at SS than that
# figure gave: their mean from 476.9 to 520.7 ps in sign-off's extraction,
# and port registers at the band's edges up to 597.2 ps. Port skew reached
# 76.5 ps, inputs missed hold by 77.0 ps, and slice 1 into the response
# skids by 70.4 ps at FF, for which the repair round inserted 5,349 hold
# buffers. The clock guides lay mostly on M2 to M5, and M2 and M3 have
# about twice M5's resistance. Clock nets keep to M4 to M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock M4-M6
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# The vertical layers of the centre channels and of the east margin beside
# the slices keep 30% of their capacity, so that a crossing takes a column
# over its slice rather than the channel into the band. That took the port
# nets' first pass to 94 violations and the crossings round the slices from
# 435 to 223; at 10% the overflow rose to 1,425.
set die  [$block getDieArea]
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "leie_slice" } {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach {row_y slices} $rows {
  lassign [lsort -integer -index 0 $slices] west east
  set y0 [expr { $row_y / double($dbu) }]
  set y1 [expr { [lindex $west 2] / double($dbu) }]
  set channel [list [expr { [lindex $west 1] / double($dbu) }] $y0 [expr { [lindex $east 0] / double($dbu) }] $y1]
  set margin  [list [expr { [lindex $east 1] / double($dbu) }] $y0 [expr { [$die xMax] / double($dbu) }] $y1]
  foreach region [list $channel $margin] {
    foreach name {M3 M5 M7} {
      set_global_routing_region_adjustment $region -layer $name -adjustment 0.7
    }
  }
}
puts "grt_layers: M8 at no capacity over the router's M7, clock nets on M4 to M6, channels and east margin at 30% on M3, M5 and M7"

# ============================================================================
# edit.tcl - placed slice with three floorplan faults
# ============================================================================

# Reads BAD_INPUT, writes BAD_OUTPUT. The west data macro turns its pins to
# the die edge, one scan flop goes back to a plain flop, and scan_en moves
# to the north edge.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# macro pins to the wall
set west_data ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    if { $west_data == "" || [[$inst getBBox] xMin] < [[$west_data getBBox] xMin] } {
      set west_data $inst
    }
  }
}
set location [list [[$west_data getBBox] xMin] [[$west_data getBBox] yMin]]
$west_data setPlacementStatus PLACED
$west_data setOrient R0
$west_data setLocation {*}$location
$west_data setPlacementStatus FIRM

# one flop without scan
foreach inst [$block getInsts] {
  if { [regexp {^SDFHx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> vt] } {
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_$vt] [$inst getName]_plain]
    $plain setLocation {*}[$inst getLocation]
    $plain setPlacementStatus PLACED
    break
  }
}

# scan enable to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr { $x - 12 }] [expr { [$die yMax] - 48 }] [expr { $x + 12 }] [$die yMax]

write_db $::env(BAD_OUTPUT)

# ============================================================================
# layout_image.tcl - outline of a placed level for the picture
# ============================================================================

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out   [open $::env(IMAGE_BOXES) w]

proc box_line { kind box } {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match TAPCELL* $name] || [string match FILL* $name] } {
    continue
  } elseif { [regexp {^(SDF|DFF)} $name] } {
    set kind flop
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] != "SIGNAL" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out

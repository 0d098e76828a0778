# ============================================================================
# metal.drc - metal gaps and bends over the whole GDS of one level
# ============================================================================
# The project's own KLayout deck, run by sign-off's drc check ([decks] own in
# signoff/leie_slice.toml and signoff/leie_llc.toml) over the whole GDS, and
# by make metal-rules (scripts/metal_rules.py). Sign-off runs the flow's
# ASAP7 deck on 36 windows of 10 um, or a fifth of them, on a die of over 36
# windows, and that deck leaves out of M1.S.1 to M3.S.1 every polygon that
# has an edge of 36 nm or less, so that a gap at a wire's end is measured
# nowhere. This deck stands in for those two rule groups only:
#
#   gap_M1 to gap_M3    two edges of the layer closer than 18 nm (the kit's
#                       minimum spacing of M1 to M3), at any edge length
#   bend_M4 to bend_M7  a bend (a concave corner) in the layer, which the
#                       kit's M4.AUX.3 to M7.AUX.3 forbid
#
# The layers are the flow's layer map's (19, 20, 30, 40, 50, 60 and 70,
# datatype 0). M1 to M6 must hold shapes, or the deck stops with an error;
# M7, which the slice does not use, is read where it has shapes.
#
#   klayout -b -r signoff/rules/metal.drc -rd input=GDS -rd top_cell=CELL -rd report=FILE.lyrdb [-rd threads=N]
source($input, $top_cell)
report("metal gaps and bends over the whole layout", $report)
deep
threads(($threads || "4").to_i)

GAP = 18.nm
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  layer = input(number, 0)
  layer.is_empty? && raise("metal.drc: #{name} (#{number}/0) holds no shape")
  layer.space(GAP, euclidian).output("gap_#{name}", "#{name}: two edges closer than 18 nm, at any edge length")
end

[["M4", 40], ["M5", 50], ["M6", 60], ["M7", 70]].each do |name, number|
  layer = input(number, 0)
  name != "M7" && layer.is_empty? && raise("metal.drc: #{name} (#{number}/0) holds no shape")
  layer.corners(as_boxes, 0.0 .. 90.0).output("bend_#{name}", "#{name}: a bend (concave corner)")
end

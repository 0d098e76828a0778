#!/usr/bin/env python3
# ============================================================================
# metal_rules.py - metal gaps and bends over the whole GDS of one level
# ============================================================================
# Sign-off's drc check reads 36 windows of 10 um, or a fifth of them, on a
# die of over 36 windows, and the flow's ASAP7 deck that it runs leaves out
# of M1.S.1 to M3.S.1 every polygon that has an edge of 36 nm or less, so
# that a gap at a wire's end is measured nowhere. This check stands in for
# those two rule groups only, on every shape of the GDS:
#
#   gap/M1 to gap/M3   two edges of the layer closer than 18 nm (the kit's
#                      minimum spacing of M1 to M3), at any edge length
#   bend/M4 to bend/M7 a bend (a concave corner) in the layer, which the
#                      kit's M4.AUX.3 to M7.AUX.3 forbid
#
# Every other rule is left to sign-off. The layers are the deck's (19, 20,
# 30, 40, 50, 60 and 70, datatype 0), up to the level's top routing layer
# (--top-layer: M6 in the slice, M7 at the top). The check prints one line
# for each rule, the first places of each marker and a last line
# "metal_rules LEVEL PASS" or "metal_rules LEVEL FAIL"; a GDS that cannot be
# read, a layer up to the top one that holds no shape, or more than one top
# cell is an error (exit 2).
#
#   $PYTHON_EXE scripts/metal_rules.py --gds FILE --level NAME --top-layer M6|M7 [--threads N]
import argparse
import sys

import klayout.db as db

GAP_NM = 18
GAP_LAYERS = (("M1", 19), ("M2", 20), ("M3", 30))
BEND_LAYERS = (("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70))
PLACES = 10

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--top-layer", required=True, choices=[name for name, _ in BEND_LAYERS])
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
top_level = int(args.top_layer[1:])


def error(message):
    print(f"metal_rules {args.level} ERROR: {message}")
    sys.exit(2)


layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as exc:  # a GDS that can't be read is an error, not a pass
    error(f"cannot read {args.gds}: {exc}")
tops = layout.top_cells()
if len(tops) != 1:
    error(f"{len(tops)} top cells in {args.gds}, expected one")
top = tops[0]
if top.name != args.level:
    error(f"top cell {top.name}, expected {args.level}")

store = db.DeepShapeStore()
store.threads = args.threads
dbu = layout.dbu


def region(name, number):
    index = layout.find_layer(number, 0)
    if index is None:
        error(f"no {name} ({number}/0) in {args.gds}")
    shapes = db.Region(top.begin_shapes_rec(index), store)
    if shapes.is_empty():
        error(f"{name} ({number}/0) holds no shape in {args.gds}")
    return shapes


def places(boxes):
    found = sorted((box.center().x * dbu, box.center().y * dbu) for box in boxes)
    return "; ".join(f"({x:.3f}, {y:.3f})" for x, y in found[:PLACES])


failed = 0
for name, number in GAP_LAYERS:
    pairs = region(name, number).space_check(round(GAP_NM * 0.001 / dbu))
    flat = [pair.bbox() for pair in pairs.each()]
    count = len(flat)
    failed += count
    line = f"metal_rules {args.level} gap/{name} {count} gaps under {GAP_NM} nm"
    print(line + (f", first at {places(flat)}" if count else ""))

for name, number in BEND_LAYERS:
    if int(name[1:]) > top_level:
        print(f"metal_rules {args.level} bend/{name} not read, above the level's top layer {args.top_layer}")
        continue
    corners = region(name, number).corners(0, 90, 1, True, True)
    flat = [polygon.bbox() for polygon in corners.each()]
    count = len(flat)
    failed += count
    line = f"metal_rules {args.level} bend/{name} {count} bends"
    print(line + (f", first at {places(flat)}" if count else ""))

print(f"metal_rules {args.level} {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)

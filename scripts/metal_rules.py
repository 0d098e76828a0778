#!/usr/bin/env python3
# ============================================================================
# metal_rules.py - the own metal deck over the whole GDS of one level
# ============================================================================
# Runs signoff/rules/metal.drc, the deck that sign-off's drc check also runs
# as the project's own ([decks] own), on one level's GDS, outside a sign-off
# run: M1 to M3 gaps under 18 nm at any edge length, and bends in M4 to M7
# (see the deck). It prints one line for each rule, the first places of its
# markers, and a last line "metal_rules LEVEL PASS" or "metal_rules LEVEL
# FAIL". The deck failing, a report that cannot be read, or a rule missing
# from it is an error (exit 2); a marker fails the level (exit 1).
#
#   $PYTHON_EXE scripts/metal_rules.py --gds FILE --level NAME --top-layer M6|M7 --report FILE.lyrdb [--threads N]
import argparse
import os
import subprocess
import sys

import klayout.db  # noqa: F401  (binds the report's geometry types)
import klayout.rdb as rdb

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "rules", "metal.drc")
GAP_LAYERS = ("M1", "M2", "M3")
BEND_LAYERS = ("M4", "M5", "M6", "M7")
PLACES = 10

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--top-layer", required=True, choices=BEND_LAYERS)
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
top_level = int(args.top_layer[1:])


def error(message):
    print(f"metal_rules {args.level} ERROR: {message}")
    sys.exit(2)


if not os.path.isfile(args.gds):
    error(f"no GDS {args.gds}")
if os.path.exists(args.report):
    os.remove(args.report)
deck = subprocess.run(
    ["klayout", "-b", "-r", DECK, "-rd", f"input={args.gds}", "-rd", f"top_cell={args.level}",
     "-rd", f"report={args.report}", "-rd", f"threads={args.threads}"],
    capture_output=True, text=True)
if deck.returncode != 0:
    lines = (deck.stdout + deck.stderr).strip().splitlines()
    error(f"the deck stopped (exit {deck.returncode}): {lines[0] if lines else 'no output'}")

report = rdb.ReportDatabase("metal")
try:
    report.load(args.report)
except Exception as exc:  # a report that can't be read is an error, not a pass
    error(f"cannot read {args.report}: {exc}")
if report.top_cell_name != args.level:
    error(f"the report's top cell is {report.top_cell_name}, expected {args.level}")
categories = {category.name(): category for category in report.each_category()}


def markers(rule):
    if rule not in categories:
        error(f"rule {rule} missing from {args.report}")
    boxes = []
    for item in report.each_item_per_category(categories[rule].rdb_id()):
        for value in item.each_value():
            if value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            else:
                error(f"a marker of {rule} that is not a shape: {value.to_s()}")
    return boxes


def places(boxes):
    found = sorted((box.center().x, box.center().y) for box in boxes)
    return "; ".join(f"({x:.3f}, {y:.3f})" for x, y in found[:PLACES])


failed = 0
for name in GAP_LAYERS + BEND_LAYERS:
    gap = name in GAP_LAYERS
    if not gap and int(name[1:]) > top_level:
        print(f"metal_rules {args.level} bend/{name} not counted, above the level's top layer {args.top_layer}")
        continue
    boxes = markers(f"gap_{name}" if gap else f"bend_{name}")
    failed += len(boxes)
    what = f"gaps under 18 nm" if gap else "bends"
    line = f"metal_rules {args.level} {'gap' if gap else 'bend'}/{name} {len(boxes)} {what}"
    print(line + (f", first at {places(boxes)}" if boxes else ""))

print(f"metal_rules {args.level} {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)

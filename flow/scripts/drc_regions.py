#!/usr/bin/env python3
# ============================================================================
# drc_regions.py - the detailed router's violations by region and layer
# ============================================================================
# Reads the router's report (5_route_drc.rpt) and counts its violations by
# layer in each region: over a macro outline named with --box, within 2 um
# of that outline's edge, in the band between --band's two heights, or
# elsewhere. It is a diagnosis of the router's own report for the run
# records and judges nothing; sign-off's routing, drc and lvs checks judge
# the layout. A report that holds no violation line, or a line that is not
# understood, stops the script with an error.
#
#   flow/scripts/drc_regions.py REPORT --band Y0 Y1 --box NAME X0 Y0 X1 Y1 ...
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--band", nargs=2, type=float, required=True)
parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"))
args = parser.parse_args()
boxes = [(b[0], *map(float, b[1:])) for b in args.box]

def region(x, y):
    for name, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"edge of {name}" if min(x - x0, x1 - x, y - y0, y1 - y) < 2 else f"over {name}"
    return "band" if args.band[0] < y < args.band[1] else "elsewhere"

by_layer = collections.Counter()
by_kind = collections.Counter()
kind = None
count = 0
for number, line in enumerate(open(args.report), 1):
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    elif line.strip().startswith("srcs:"):
        continue
    else:
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
        if not match or kind is None:
            sys.exit(f"drc_regions: line {number} not understood: {line.strip()}")
        x = (float(match[1]) + float(match[3])) / 2
        y = (float(match[2]) + float(match[4])) / 2
        where = region(x, y)
        by_layer[(where, match[5])] += 1
        by_kind[(where, kind)] += 1
        count += 1
if count == 0:
    sys.exit("drc_regions: no violation in the report")

regions = sorted({r for r, _ in by_layer})
layers = sorted({l for _, l in by_layer}, key=lambda l: (l[0], int(l[1:]) if l[1:].isdigit() else 0))
print("region", *layers, "total", sep="\t")
for r in regions:
    print(r, *[by_layer[(r, l)] for l in layers], sum(by_layer[(r, l)] for l in layers), sep="\t")
print("total", *[sum(by_layer[(r, l)] for r in regions) for l in layers], count, sep="\t")
print()
for (r, k), v in by_kind.most_common():
    print(v, r, k, sep="\t")

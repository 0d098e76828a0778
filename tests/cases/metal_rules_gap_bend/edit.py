#!/usr/bin/env python3
# ============================================================================
# edit.py - a slice GDS with one M3 gap and one M6 bend added
# ============================================================================
# Copies BAD_INPUT to BAD_OUTPUT and adds, in the top cell and outside the
# die: two M3 wire ends 10 nm apart (a gap under 18 nm between two 18 nm
# edges, which the deck's M3.S.1 leaves out) at (-4.991, -5.000) um, and an
# M6 wire with a wrong-way leg (one bend) whose inner corner is at
# (-7.032, -4.984) um. metal-rules must fail it on both places.
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["BAD_INPUT"])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"edit: {len(tops)} top cells in {os.environ['BAD_INPUT']}")
top = tops[0]
m3 = layout.layer(30, 0)
m6 = layout.layer(60, 0)
# in um, whatever the GDS's database unit
top.shapes(m3).insert(db.DBox(-5.000, -5.500, -4.982, -5.005))
top.shapes(m3).insert(db.DBox(-5.000, -4.995, -4.982, -4.500))
top.shapes(m6).insert(db.DBox(-8.000, -5.016, -7.000, -4.984))
top.shapes(m6).insert(db.DBox(-7.032, -5.016, -7.000, -4.000))
layout.write(os.environ["BAD_OUTPUT"])

# ============================================================================
# layout_image.py - PNG of macros, cells, flops and pins
# ============================================================================

# An optional third argument, the detailed router's report of violations
# (5_route_drc.rpt or 5_2_route_eco_drc.rpt), adds each violation's box,
# widened by 1 um, in green. A report line with a box that is not
# understood stops the script.

import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
drc_file = sys.argv[3] if len(sys.argv) > 3 else None

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
styles = {
    "die":   (0x000000, 0xffffff, 1),
    "cell":  (0x7090d0, 0x7090d0, 0),
    "flop":  (0xd04040, 0xd04040, 0),
    "macro": (0x404040, 0xb0b0b0, 0),
    "pin":   (0xff9000, 0xff9000, 0),
    "marker": (0x00a000, 0x00a000, 0),
}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}

dbu = None
with open(boxes_file) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind == "dbu":
            dbu = int(corners[0])
            continue
        x1, y1, x2, y2 = (int(value) for value in corners)
        shape = db.Box(x1, y1, x2, y2)
        if kind == "pin":
            shape = shape.enlarged(600, 600)
        top.shapes(layers[kind]).insert(shape)

if drc_file:
    if dbu is None:
        sys.exit(f"{boxes_file}: no dbu line, so the violations cannot be placed")
    pattern = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$")
    markers = 0
    with open(drc_file) as lines:
        for number, line in enumerate(lines, 1):
            if "bbox" not in line:
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"{drc_file}:{number}: box not understood: {line.strip()}")
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in match.groups())
            top.shapes(layers["marker"]).insert(db.Box(x1, y1, x2, y2).enlarged(dbu, dbu))
            markers += 1
    print(f"{markers} violations drawn from {drc_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (frame, fill, dither) in styles.items():
    props = lay.LayerProperties()
    props.source = f"{layers[kind] + 0}/0@1"
    props.source_layer = list(styles).index(kind)
    props.source_datatype = 0
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 1 if kind == "die" else dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 900)

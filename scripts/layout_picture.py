# Layout picture of a level, coloured by unit

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
UNITS = [
    ("macro", None, "#404040"),
    ("u_order", r"u_order/u_inflight|u_inflight", "#d62728"),
    ("u_order", r"u_order|u_ingest|u_replay|u_rsd", "#ff7f0e"),
    ("merge", r"u_merge|u_frame_align|u_fcs|u_fields", "#1f77b4"),
    ("sequence", r"u_seqcheck", "#17becf"),
    ("host", r"u_host", "#2ca02c"),
    ("ring", r"u_ring|u_config|u_core_reset", "#9467bd"),
    ("lane rx side", r"u_input|u_block_lock|u_marker_lock|u_descrambler|u_decode|u_word_align|u_write|u_reset", "#1f77b4"),
    ("lane buffer", r"u_entries", "#ff7f0e"),
    ("lane core side", r"u_read|u_status|u_head", "#2ca02c"),
    ("other", r".", "#b0b0b0"),
]

boxes_file = os.environ["PICTURE_BOXES"]
png_file = os.environ["PICTURE_PNG"]
pixels = int(os.environ.get("PICTURE_PIXELS", "800"))

# Draw each instance on the layer of its unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(index, 0) for index in range(len(UNITS))]
die = None
count = 0
with open(boxes_file) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1:5]))
            continue
        name, kind = fields[0], fields[1]
        if kind in ("WELLTAP", "ENDCAP", "CORE_WELLTAP", "CORE_SPACER"):
            continue
        box = db.DBox(*map(float, fields[2:6]))
        index = 0 if kind == "macro" else next(i for i, unit in enumerate(UNITS) if unit[1] and re.search(unit[1], name))
        top.shapes(layers[index]).insert(box)
        count += 1
if die is None or count == 0:
    sys.exit(f"picture: {boxes_file} holds no die or no instance")
top.shapes(layout.layer(len(UNITS), 0)).insert(die)

# Show the layers with their unit colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for number, (unit, pattern, colour) in enumerate(UNITS + [("die", None, "#000000")]):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if number < len(UNITS) else 1
    props.name = unit
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(1.0, 1.0))

# Write the picture at a fixed width, keeping the die's aspect
height = max(1, int(pixels * die.height() / die.width()))
view.save_image(png_file, pixels, height)
if not os.path.isfile(png_file) or os.path.getsize(png_file) == 0:
    sys.exit(f"picture: no image was written to {png_file}")
print(f"picture: wrote {png_file} ({pixels} x {height}, {count} instances)")

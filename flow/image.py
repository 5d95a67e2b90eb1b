# Placement picture of esf: PNG from the boxes that flow/image.tcl writes
import sys

import klayout.db as kdb
import klayout.lay as klay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# Layers and colours by kind
kinds = {
    "die": (1, 0x000000, 0x000000, False),
    "core": (2, 0x808080, 0x808080, False),
    "logic": (3, 0xc8d0e0, 0xc8d0e0, True),
    "gate": (4, 0x20a040, 0x20a040, True),
    "flop": (5, 0x4060c0, 0x4060c0, True),
    "scripted": (6, 0xd02020, 0xd02020, True),
    "macro": (7, 0x606060, 0x303030, True),
    "pin": (8, 0xe0a000, 0xe0a000, True),
}

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("esf")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in kinds.items()}

# Read the boxes
dbu_per_um = 1000
with open(boxes_path) as boxes:
    for line in boxes:
        if line.startswith("#"):
            if "dbu" in line:
                dbu_per_um = int(line.rsplit("dbu", 1)[1].strip(" )\n"))
            continue
        fields = line.split()
        kind = fields[0]
        x0, y0, x1, y1 = (int(value) * 1000 // dbu_per_um for value in fields[1:5])
        box = kdb.Box(x0, y0, x1, y1)
        if kind == "pin":
            box = box.enlarged(600, 600)
        top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            label = fields[5].split(".")[-2] if len(fields) > 5 and "." in fields[5] else ""
            top.shapes(layers[kind]).insert(kdb.Text(label, kdb.Trans(x0 + 500, (y0 + y1) // 2)))

# Draw and save
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, fill, frame, filled) in kinds.items():
    node = klay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if filled else 1
    node.width = 2 if kind in ("die", "core") else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", "4")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1500, 1050)
print(f"esf: saved {png_path}")

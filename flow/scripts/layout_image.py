# Layout picture from boxes
#
# klayout -zz -r flow/scripts/layout_image.py -rd boxes=FILE -rd image=PNG [-rd width=PIXELS]

import klayout.db as db
import klayout.lay as lay

colors = {"die": 0x000000, "macro": 0x9a9a9a, "pin": 0xd02020, "cell": 0x404040, "mark": 0xe00090}
palette = [0x2060c0, 0x20a050, 0xc07020, 0x8040b0, 0x20a0b0, 0xb04070, 0x708020, 0x3040a0, 0xa06040, 0x50b080]

# Read the boxes into one layer per kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
with open(boxes) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                      db.DPoint(box.left, box.top), box.p1], 0.4))
        else:
            top.shapes(layers[kind]).insert(box)

# Draw each kind in its own colour, macros and the outline first
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
groups = sorted(kind for kind in layers if kind.startswith("cell_"))
for kind in ["die", "macro"] + groups + ["cell", "pin", "mark"]:
    if kind not in layers:
        continue
    properties = lay.LayerProperties()
    properties.source = "%d/0@1" % (list(layers).index(kind) + 1)
    color = colors.get(kind, palette[groups.index(kind) % len(palette)] if kind in groups else 0x404040)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 1
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", 800))
extent = layout.top_cell().dbbox()
view.save_image(image, pixels, max(1, int(pixels * extent.height() / extent.width())))
print("layout_image: wrote %s" % image)

# Layout picture

# Usage: klayout -zz -r picture.py -rd data=RECTANGLES.tsv -rd out=PICTURE.png [-rd width=1200]
import pya

colors = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
          "#e377c2", "#17becf", "#bcbd22", "#7f7f7f", "#393b79", "#637939",
          "#8c6d31", "#843c39", "#7b4173", "#3182bd"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
order = []
centres = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        order.append(name)
    return layers[name]


# Read the rectangles, one layer per kind and group
with open(data) as rows:
    for row in rows:
        kind, group, x0, y0, x1, y1 = row.rstrip("\n").split("\t")
        name = {"die": "die", "macro": "macro", "pin": "pin"}.get(kind, "cell " + group)
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layer_for(name)).insert(box)
        if kind == "cell":
            sums = centres.setdefault(group, [0.0, 0.0, 0])
            sums[0] += box.center().x
            sums[1] += box.center().y
            sums[2] += 1

# Label each group of cells at its centre
labels = layout.layer(1000, 0, "labels")
for group, (x, y, count) in centres.items():
    if count > 200:
        top.shapes(labels).insert(pya.DText(group, x / count, y / count))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Colour the layers: cells by group, macros grey, pins red, the die as an outline
cell_groups = 0
for name in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(name) + 1}/0"
    if name == "die":
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 0
        properties.width = 2
    elif name == "macro":
        properties.fill_color = 0x9e9e9e
        properties.frame_color = 0x424242
        properties.dither_pattern = 0
    elif name == "pin":
        properties.fill_color = 0xe00000
        properties.frame_color = 0xe00000
        properties.dither_pattern = 0
        properties.width = 3
    elif name == "cell other":
        color = 0xc8c8c8
    else:
        color = int(colors[cell_groups % len(colors)][1:], 16)
        cell_groups += 1
    if name.startswith("cell"):
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"picture: layer {name}")

label = pya.LayerPropertiesNode()
label.source = "1000/0"
label.frame_color = 0x000000
view.insert_layer(view.end_layers(), label)
view.set_config("default-text-size", "3")
view.set_config("text-font", "1")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
picture_width = int(globals().get("width", "1200"))
picture_height = max(1, int(picture_width * box.height() / box.width()) + 20)
view.save_image(out, picture_width, picture_height)
print(f"picture: wrote {out}, {picture_width} x {picture_height}")

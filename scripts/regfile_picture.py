# klayout -zz -r scripts/regfile_picture.py -rd shapes=TXT -rd picture=PNG
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("regfile")

# Placement on the left, congestion to its right, both in tile coordinates.
rows = [line.split() for line in open(shapes)]
die = next(row for row in rows if row[0] == "die")
width, height = float(die[1]), float(die[2])
gap = 6.0
offset = width + gap

classes = {
    "other": (0xc8c8c8, 0),
    "lane": (0x2f6fd0, 0),
    "file": (0xe0402a, 0),
}
# congestion bands, upper bound and colour
bands = [
    (0.50, 0x2b4b8c),
    (0.60, 0x3c8fb8),
    (0.70, 0x7cc48a),
    (0.80, 0xf2d24b),
    (0.90, 0xf08a2c),
    (10.0, 0xc8222a),
]

layers = {}
def layer(name, number):
    if name not in layers:
        layers[name] = layout.layer(number, 0, name)
    return layers[name]

def box(x0, y0, x1, y1, shift=0.0):
    return pya.DBox(float(x0) + shift, float(y0), float(x1) + shift, float(y1))

for index, name in enumerate(classes):
    layer(name, index + 1)
for index in range(len(bands)):
    layer("band%d" % index, 10 + index)
layer("outline", 30)
layer("file_box", 31)
layer("lane_box", 32)

for row in rows:
    kind = row[0]
    if kind in classes:
        top.shapes(layers[kind]).insert(box(*row[1:5]))
    elif kind == "gcell":
        value = float(row[5])
        index = next(i for i, (bound, _) in enumerate(bands) if value < bound)
        top.shapes(layers["band%d" % index]).insert(box(*row[1:5], shift=offset))
    elif kind in ("file_box", "lane_box"):
        for shift in (0.0, offset):
            outline = box(*row[1:5], shift=shift)
            top.shapes(layers[kind]).insert(pya.DPath([outline.p1, pya.DPoint(outline.left, outline.top), outline.p2, pya.DPoint(outline.right, outline.bottom), outline.p1], 0.8))
for shift in (0.0, offset):
    top.shapes(layers["outline"]).insert(pya.DPath([pya.DPoint(shift, 0), pya.DPoint(shift, height), pya.DPoint(shift + width, height), pya.DPoint(shift + width, 0), pya.DPoint(shift, 0)], 0.6))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {name: colour for name, (colour, _) in classes.items()}
colours.update({"band%d" % i: colour for i, (_, colour) in enumerate(bands)})
colours.update({"outline": 0x000000, "file_box": 0x000000, "lane_box": 0x8a1fb0})
for name in ["other", "lane", "file"] + ["band%d" % i for i in range(len(bands))] + ["outline", "lane_box", "file_box"]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layers[name]).layer
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(-2, -2, 2 * width + gap + 2, height + 2))
view.save_image(picture, 900, 480)

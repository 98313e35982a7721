"""Picture of the placed top: klayout -zz -r image.py -rd placed=DEF -rd lefs="LEF ..." -rd png=PNG."""

import os
import re
import tempfile

import pya

# kind: layer number, fill, frame, dither pattern (0 solid, 1 hollow, 2 dotted)
KINDS = {
    "cell": (100, 0x4a90d9, 0x2c5d8f, 0),
    "macro": (101, 0xc8ccd2, 0x4d5560, 0),
    "pad": (102, 0xe8b04a, 0x8a5a10, 0),
    "notch": (103, 0xd0021b, 0xd0021b, 5),
    "region": (104, 0xffffff, 0x1b7f3b, 1),
    "TopMetal1": (105, 0xf5a623, 0xf5a623, 2),
    "TopMetal2": (106, 0x7ed321, 0x7ed321, 2),
}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_placement_blockages = True
config.produce_regions = True

layout = pya.Layout()
layout.read(placed, options)
top = layout.top_cell()
target = {kind: layout.layer(number, 0) for kind, (number, *_) in KINDS.items()}


def kind_of(name):
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        return "pad"
    if name.startswith(("RM_IHPSG13", "frame_engine")):
        return "macro"
    return "cell"


# instance outlines from the DEF's components and the LEF's macro sizes
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
text = open(placed).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
scale = layout.dbu * units
for master, x, y, orientation in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                            components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = int(x) / scale, int(y) / scale
    box = pya.Box(x0, y0, x0 + width / layout.dbu, y0 + height / layout.dbu)
    top.shapes(target[kind_of(master)]).insert(box)

for source, kind in (("PLACEMENT_BLK", "notch"), ("REGIONS", "region"), ("TopMetal1", "TopMetal1"),
                     ("TopMetal2", "TopMetal2")):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == source and info.datatype == 0:
            top.shapes(target[kind]).insert(top.shapes(index))

keep = set(target.values())
for index in list(layout.layer_indexes()):
    if index not in keep:
        layout.clear_layer(index)
top.clear_insts()

folder = tempfile.mkdtemp()
drawing = os.path.join(folder, "placed.oas")
layout.write(drawing)

view = pya.LayoutView()
view.load_layout(drawing, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    style = next((value for value in KINDS.values() if node.source_layer == value[0]), None)
    node.visible = style is not None
    if style:
        node.fill_color, node.frame_color, node.dither_pattern = style[1:]
        node.transparent = False
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(png, 900, 830)

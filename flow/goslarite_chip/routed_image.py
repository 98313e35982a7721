"""Picture of the routed top from its GDS: klayout -zz -r routed_image.py -rd gds=GDS -rd layers=LYP -rd png=PNG -rd width=PIXELS"""

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# metal, vias, pads and the seal ring; the front end, fill (datatype 22), pins and labels would only
# blur a picture of this size
front_end = ("Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "PWell", "ThickGateOx", "TEXT", "Substrate",
             "prBoundary", "EdgeSeal")
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current()
    if properties.source_datatype != 0 or properties.name.split(".")[0] in front_end:
        properties.visible = False
        view.set_layer_properties(entry, properties)
    entry.next()

view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
pixels = int(width)
view.save_image(png, pixels, int(pixels * box.height() / box.width()))

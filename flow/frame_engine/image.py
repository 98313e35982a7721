# picture of the routed partition from its GDS:
# klayout -zz -r image.py -rd gds=GDS -rd layers=LYP -rd png=PNG -rd width=PIXELS

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# cell contents, wires and macros; fill, pins and labels only blur a picture of this size
hidden = ("Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "PWell", "ThickGateOx", "TEXT", "Substrate")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_datatype != 0 or properties.name.split(".")[0] in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
pixels = int(width)
view.save_image(png, pixels, int(pixels * box.height() / box.width()))

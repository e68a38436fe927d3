import pya

colours = {
    "u_raw": 0x3060c0, "u_tentative": 0x30a0c0, "u_gf_h": 0x40a040, "u_gf_v": 0x80c040,
    "u_green": 0x20c080, "u_chroma_prep": 0xc08030, "u_chroma": 0xc04040, "u_output": 0xa040a0,
    "macro": 0x404040, "blockage": 0xe0e0e0, "pin": 0xe0c000, "die": 0x808080,
}
other = 0x909090

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
with open(shapes) as file:
    for line in file:
        kind, *corners = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        box = pya.DBox(*map(float, corners))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                       pya.DPoint(box.left, box.top), box.p1], 0.5))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
order = ["die", "blockage"] + [kind for kind in layers if kind not in ("die", "blockage", "macro", "pin")] + ["macro", "pin"]
for kind in order:
    if kind not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    colour = colours.get(kind, other)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind != "macro" else 5
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 900, 650)

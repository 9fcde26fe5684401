import pya

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a, 0x637939, 0x843c39]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
with open(boxes) as lines:
    for line in lines:
        group, *corners = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(pya.Box(*[int(value) for value in corners]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for index, (group, layer) in enumerate(layers.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    if group == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        properties.fill_color = palette[index % len(palette)]
        properties.frame_color = palette[index % len(palette)]
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))

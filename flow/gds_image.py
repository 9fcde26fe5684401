import pya

# metal layers of the kit's GDS from M2 up, with their colours
metals = [(20, 0x9ecae1), (30, 0x74c476), (40, 0xfdae6b), (50, 0xfb6a4a), (60, 0x9e9ac8), (70, 0x8c564b)]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for layer, colour in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, int(width), int(height))

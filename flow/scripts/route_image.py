import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()

# Signal layers only, because the M5 and M6 supply straps would cover the routing.
styles = [
    (100, 0x4a5568),
    (20, 0x90cdf4),
    (30, 0x68d391),
    (40, 0x2b6cb0),
]
for layer, colour in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layer
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if layer == 100 else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image_file, int(width), int(height))

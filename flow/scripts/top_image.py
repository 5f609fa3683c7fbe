import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + [os.path.abspath("build/vmu_slice/views/vmu_slice.lef")]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.clear_layers()

# layer, fill, frame, dither pattern (0 solid, 1 hollow)
styles = [
    ("OUTLINE", 0x4a5568, 0x4a5568, 1),
    ("M5.OBS", 0xd6dde6, 0x2b6cb0, 0),
    ("M7", 0xdd6b20, 0xdd6b20, 0),
]
layout = view.cellview(0).layout()
for name, fill, frame, dither in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        node = pya.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
# an optional window in um, "x0 y0 x1 y1"
if "window" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in window.split()]))
else:
    view.zoom_fit()
view.save_image(image_file, int(width), int(height))

# Draws the detailed router's violation markers from its report over the top's placement, each marker grown to at
# least 1.5 um so that single markers show at the whole-top scale. Arguments (klayout -rd): def_file,
# report_file, image_file, width, height, and an optional window "x0,y0,x1,y1" in um: the picture then shows that
# window only, with the markers at their own size over the cells' outlines, the supply's via pads on M3 and the
# M7 straps.
import os
import re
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
layout = view.cellview(0).layout()
top = view.cellview(0).cell

zoom = None
if globals().get("window"):
    zoom = pya.DBox(*[float(value) for value in window.split(",")])

pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer")
markers = layout.layer(1002, 0)
count = 0
with open(report_file) as report:
    for x0, y0, x1, y1 in pattern.findall(report.read()):
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        grow = 0.0 if zoom else max(0.0, (1.5 - min(box.width(), box.height())) / 2)
        top.shapes(markers).insert(box.enlarged(grow, grow))
        count += 1
if count == 0:
    raise RuntimeError(report_file + ": no marker found")

# layer, fill, frame, dither pattern (0 solid, 1 hollow)
styles = [("M5.OBS", 0xedf2f7, 0x4a5568, 0), ("markers", 0xe53e3e, 0xe53e3e, 0)]
if zoom:
    styles = [("OUTLINE", 0xffffff, 0xa0aec0, 1), ("M3", 0x3182ce, 0x3182ce, 0), ("M7", 0x38a169, 0x38a169, 1),
              ("markers", 0xe53e3e, 0xe53e3e, 0)]
for name, fill, frame, dither in styles:
    node = pya.LayerPropertiesNode()
    if name == "markers":
        node.source = "1002/0@1"
    else:
        found = [layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).name == name]
        if not found:
            raise RuntimeError("no layer %s in %s; it has %s" % (name, def_file, sorted(
                str(layout.get_info(index)) for index in layout.layer_indexes())))
        info = found[0]
        node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
if zoom:
    view.zoom_box(zoom)
else:
    view.zoom_fit()
view.save_image(image_file, int(width), int(height))

import re
import sys
import pya

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which would drop every via, so the LEF
# files are given here with full paths.
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/" + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell layouts from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("L", "R", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavour)

# top cell and the cells that it places
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAMs have no layout in the kit and stay empty cells, which sign-off reads as black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match("fakeram_", cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("gds: cell %s is placed nowhere" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_file)
print("gds: %d cells written to %s" % (result.cells(), gds_file))

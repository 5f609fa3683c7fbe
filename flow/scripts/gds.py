import re
import sys
import pya

block_lefs = globals().get("block_lefs", "")
block_gds = globals().get("block_gds", "")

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
)] + [path for path in block_lefs.split()]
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

# Hardened blocks come from their own GDS. Each block cell is filled with that file's top cell, and the cells
# that it places are taken by name from the kit's layouts read above. A cell that the top has not got, such as
# a via array of the block's own grid, is copied from the block's file: taken by name alone, it was left empty.
for path in block_gds.split():
    source = pya.Layout()
    source.read(path)
    block = source.top_cell()
    target = layout.cell(block.name)
    if target is None:
        print("gds: block %s from %s is not placed" % (block.name, path))
        sys.exit(1)
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(block.shapes(index))
    for instance in block.each_inst():
        child = layout.cell(instance.cell.name)
        if child is None:
            child = layout.create_cell(instance.cell.name)
            child.copy_tree(instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)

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

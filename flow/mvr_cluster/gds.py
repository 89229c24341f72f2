# GDS of the routed top, merged with the kit's cell layouts and the slice's own GDS, kept as instances
import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef"]
cell_layouts = ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
slice_name = "mvr_slice"

# The slice's fakeram macros have no layout in the kit and stay empty, as black boxes
black_boxes = re.compile(r"^fakeram")

# KLayout resolves the LEF paths from the DEF's folder, and a LEF that it misses costs the layout its
# vias with only a warning, so each one is checked first
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
def_folder = os.path.dirname(os.path.abspath(def_file))
slice_lef = os.path.join(os.path.dirname(os.path.abspath(slice_gds)), slice_name + ".lef")
relative = [os.path.relpath(platform + "/lef/" + name, def_folder) for name in lefs]
relative.append(os.path.relpath(slice_lef, def_folder))
for path in relative:
    if not os.path.isfile(os.path.join(def_folder, path)):
        raise RuntimeError("gds: LEF %s not found from %s" % (path, def_folder))
options.lefdef_config.lef_files = relative
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cell views from the LEFs give way to the kit's layouts, the DEF's own vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for name in cell_layouts:
    kit = pya.Layout()
    kit.read(platform + "/gds/" + name)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(platform + "/gds/" + name)


def signature(cell):
    owner = cell.layout()
    shapes = []
    for index in owner.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes.append((str(owner.get_info(index)), count))
    return (str(cell.bbox()), sorted(shapes), cell.child_instances())


# The slice's cells take the place of its abstract. Its copies of kit cells and of vias that the top
# already holds with the same layout are dropped, and a via of the same name but another layout is renamed
# so that neither overwrites the other.
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
if not slice_layout.has_cell(slice_name):
    raise RuntimeError("gds: %s holds no cell %s" % (slice_gds, slice_name))
renamed = 0
for cell in list(slice_layout.each_cell()):
    if cell.name == slice_name or cell.name in kit_cells or black_boxes.match(cell.name):
        continue
    if layout.has_cell(cell.name) and signature(layout.cell(cell.name)) != signature(cell):
        cell.name = slice_name + "_" + cell.name
        renamed += 1
merged_slice = os.path.join(def_folder, slice_name + "_merge.gds")
slice_layout.write(merged_slice)
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(merged_slice, merge_options)
os.remove(merged_slice)

output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
if not output.has_cell(slice_name) or output.cell(slice_name).is_empty():
    print("gds: the slice has no layout")
    errors += 1
if errors:
    raise RuntimeError("gds: %d errors" % errors)

output.write(gds_file)
print("gds: %s written, %d cells, %d slice vias renamed" % (gds_file, output.cells(), renamed))

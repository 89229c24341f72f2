# Picture of the routed top from its merged GDS: the slices' own layout inside their outlines, the spine
# and the upper straps
import os
import re

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.clear_layers()
layout = view.cellview(0).layout()

# Slices with their own layout
# A GDS written from the top's DEF alone holds only the slice's abstract. The checks raise, because
# klayout ends with status 0 on sys.exit with a message.
top = layout.top_cell()
slices = [inst for inst in top.each_inst() if inst.cell.name == "mvr_slice"]
if not slices or slices[0].cell.child_instances() == 0:
    raise RuntimeError("layout_image: no slice layout in %s" % gds_file)

# SRAM outlines
# The fakeram macros are empty black boxes in the GDS, so each gets a box of its LEF size on a layer of
# the picture's own, which is never written
sram_layer = layout.layer(pya.LayerInfo(1000, 0, "SRAM"))
srams = [inst for inst in slices[0].cell.each_inst() if inst.cell.name.startswith("fakeram")]
if not srams:
    raise RuntimeError("layout_image: no SRAM in the slice of %s" % gds_file)
for cell in {inst.cell_index: inst.cell for inst in srams}.values():
    lef = platform + "/lef/" + cell.name + ".lef"
    if not os.path.isfile(lef):
        raise RuntimeError("layout_image: no LEF for macro %s" % cell.name)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M)
    if not size:
        raise RuntimeError("layout_image: no SIZE in %s" % lef)
    cell.shapes(sram_layer).insert(pya.DBox(0, 0, float(size.group(1)), float(size.group(2))))

# Filler and tap cells stay hidden, so that the cell layer shows where the logic stands
for cell in layout.each_cell():
    if cell.name.startswith(("FILLER", "TAPCELL")):
        view.hide_cell(cell.cell_index(), 0)

# Layers, the last drawn on top
# M8 and M9 are left out: they cover 80% and 88% of the top and would hide all below. Cells draw their
# frame as well, so that a cell narrower than a pixel still shows.
styles = [
    ((40, 0), 0xdcc878, 0xdcc878, 0, 1),  # M4
    ((50, 0), 0xe89c9c, 0xe89c9c, 0, 1),  # M5
    ((60, 0), 0x98cc98, 0x98cc98, 0, 1),  # M6
    ((100, 0), 0x5b8fd0, 0x5b8fd0, 0, 1),  # cell boundary
    ((1000, 0), 0x3c4468, 0x1c2034, 0, 1),  # SRAM
    ((70, 0), 0xb090e0, 0xb090e0, 0, 1),  # M7
    ((235, 0), 0x000000, 0x000000, 1, 2),  # die area
]
for (number, datatype), fill, frame, dither, width in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer = number
    props.source_datatype = datatype
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("grid-style1", "invisible")
view.set_config("grid-style2", "invisible")
view.max_hier()

# A margin below the outline keeps the scale bar off the layout
outline = top.dbbox()
view.zoom_box(pya.DBox(outline.left - 6, outline.bottom - 30, outline.right + 6, outline.top + 6))
view.save_image(png_file, 1000, 540)
print("layout_image: %s written, %d slices with %d SRAMs each" % (png_file, len(slices), len(srams)))

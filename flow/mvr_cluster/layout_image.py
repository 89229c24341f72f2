# Picture of the routed top from its DEF: cell and slice outlines, the top's signal layers and the upper straps
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/" + name for name in lefs] + [os.path.abspath(slice_lef)]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.clear_layers()
layout = view.cellview(0).layout()
colors = {"OUTLINE": 0x5080c0, "M4": 0xc0a040, "M5": 0xd05050, "M6": 0x50a050, "M7": 0x8050c0}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    for prefix, color in colors.items():
        if name == prefix:
            props = pya.LayerPropertiesNode()
            if info.layer >= 0:
                props.source_layer = info.layer
                props.source_datatype = info.datatype
            else:
                props.source_name = name
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = 1 if prefix == "OUTLINE" else 0
            props.transparent = True
            view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
# The frames of 41,000 standard cells without layout would paint the spine black
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)

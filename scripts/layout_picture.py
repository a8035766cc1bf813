import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]

# placement, blockages and supply straps only
# Signal wires and the filler cells are left out, so the picture shows the floorplan.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(platform, "sg13g2_io.lef"),
    os.path.join(platform, "bondpad_70x70.lef"),
] + [os.path.join(sram, name + ".lef") for name in macros]
config.produce_routing = False
config.produce_special_routing = True
config.produce_placement_blockages = True
config.produce_cell_outlines = True

source = pya.Layout()
source.read(infile, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
picture_top = picture.create_cell("picture")
groups = {
    "die": (picture.layer(1, 0), "#ffffff", "#808080", 1),
    "cells": (picture.layer(2, 0), "#9bc2e6", "#9bc2e6", 0),
    "pads": (picture.layer(3, 0), "#c9c9c9", "#7f7f7f", 0),
    "bond": (picture.layer(4, 0), "#e2b65c", "#9c6f12", 0),
    "macros": (picture.layer(5, 0), "#7030a0", "#3f1a5c", 0),
    "keepout": (picture.layer(6, 0), "#ff0000", "#c00000", 5),
    "TopMetal1": (picture.layer(7, 0), "#2e7d32", "#2e7d32", 1),
    "TopMetal2": (picture.layer(8, 0), "#ef6c00", "#ef6c00", 1),
}

picture_top.shapes(groups["die"][0]).insert(top.bbox())

# instances by kind
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    if master.startswith("RM_IHPSG13"):
        kind = "macros"
    elif master.startswith("bondpad"):
        kind = "bond"
    elif master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner") or master.startswith("sg13g2_Filler"):
        kind = "pads"
    else:
        kind = "cells"
    picture_top.shapes(groups[kind][0]).insert(box)

# keep-out and straps
for index in source.layer_indexes():
    name = source.get_info(index).name or ""
    if "BLK" in name.upper() and "PLACEMENT" in name.upper():
        kind = "keepout"
    elif name.startswith("TopMetal1") and "PIN" not in name.upper():
        kind = "TopMetal1"
    elif name.startswith("TopMetal2") and "PIN" not in name.upper():
        kind = "TopMetal2"
    else:
        continue
    picture_top.shapes(groups[kind][0]).insert(top.shapes(index))

picture_top.shapes(groups["cells"][0]).merge_shapes = True

picture_file = outfile + ".gds"
picture.write(picture_file)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, False)
view.clear_layers()
for name in ["die", "cells", "pads", "bond", "macros", "keepout", "TopMetal1", "TopMetal2"]:
    layer, fill, frame, pattern = groups[name]
    properties = pya.LayerPropertiesNode()
    properties.source_layer = picture.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(outfile, 1000, 1000)
os.remove(picture_file)

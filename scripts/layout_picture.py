import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(platform, "sg13g2_io.lef"),
    os.path.join(platform, "bondpad_70x70.lef"),
] + [os.path.join(sram, name + ".lef") for name in macros]

view = pya.LayoutView()
view.load_layout(infile, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(outfile, 1000, 1000)

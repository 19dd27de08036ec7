import os
import pya

# placed design as its cells' outlines and pins, with the memories and the grid
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_labels = False
config.produce_lef_labels = False
config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    kit + "/sg13g2_sram/lef/" + name + ".lef"
    for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 1100)

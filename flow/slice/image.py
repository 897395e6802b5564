# Slice layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram = os.path.join(sram_dir, "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")
sram_gds = os.path.join(sram_dir, "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds")
def_file, png_file = sys.argv[1], sys.argv[2]

# Read the placed DEF with the cells' own layouts
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(kit, "lef", "sg13g2_tech.lef"), os.path.join(kit, "lef", "sg13g2_stdcell.lef"), sram]
config.map_file = os.path.join(kit, "sg13g2.map")
config.macro_layout_files = [os.path.join(kit, "gds", "sg13g2_stdcell.gds"), sram_gds]
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_labels = False
config.produce_lef_labels = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

# Draw every layer without labels or cell frames
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(kit, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1600)
print(f"slice: wrote {png_file}")

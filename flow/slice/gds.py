# Slice GDS from the final DEF

import os
import re
import sys

import klayout.db as db

import metal_fill

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
def_file, gds_file = sys.argv[1], sys.argv[2]
design = "dbf_slice"

# Read the DEF with the kit's reader settings
# The technology's LEF list is replaced by absolute paths, since the reader
# would otherwise look for the LEF files beside the DEF and drop every via
# that they define with no more than a warning.
technology = db.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram_name + ".lef"),
]
config.map_file = os.path.join(kit, "sg13g2.map")
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"slice: read {def_file}")

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [os.path.join(kit, "gds", "sg13g2_stdcell.gds"), os.path.join(sram_dir, "gds", sram_name + ".gds")]:
    layout.read(gds)
    print(f"slice: merged {gds}")

# Keep the slice's own tree alone
# The macro's bit-cell kit has empty edge and corner cells by design.
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
empty_allowed = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"slice: cell {cell.name} has no layout")
        errors += 1

# Check that the routing's vias survived
vias = 0
for instance in final.top_cell().each_inst():
    if instance.cell.name.startswith("VIA_"):
        vias += instance.size()
print(f"slice: {vias} vias in the routing")
if vias == 0:
    errors += 1

if errors:
    sys.exit(f"slice: {errors} faults in the GDS")

# Fill Metal1 to Metal5 outside the routing
metal_fill.fill(final, final.top_cell())
final.write(gds_file)
print(f"slice: wrote {gds_file}")

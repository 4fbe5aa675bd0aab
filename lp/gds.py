import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
def_path = os.path.abspath(os.environ["FINAL_DEF"])
gds_path = os.path.abspath(os.environ["FINAL_GDS"])

# LAYERS AND VIEWS
# The kit's layer setup names no LEF files and would look for them beside the DEF, so every path is given in full.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [
    os.path.join(sram_views, "lef", sram + ".lef") for sram in srams
]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
] + [
    os.path.join(sram_views, "gds", sram + ".gds") for sram in srams
]

# MERGE
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Every placed cell must carry its drawn layout, not the outline that the LEF alone would give.
missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith("VIA_"):
        continue
    if child.is_ghost_cell() or child.is_empty():
        missing.append(child.name)
if missing:
    sys.exit("GDS no layout for %s" % ", ".join(sorted(missing)))

layout.write(gds_path)
box = top.dbbox()
print("GDS %s: top cell %s, %d cells, %.2f x %.2f um" % (gds_path, top.name, layout.cells(), box.width(), box.height()))

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
]

# READER SETTINGS
# The platform's technology gives the layer map. Every path is given in full, because the technology's relative
# paths count from the DEF's folder and a via or cell that is not found is only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]

# Cells and macros take their drawn layout from the kit, never the LEF abstract.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros
]

# MERGE
layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# Every placed master must have come with drawn shapes.
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).bbox().empty()})
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(empty)}")

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {top.child_instances()} instances")

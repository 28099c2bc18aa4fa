import os

import klayout.db as db

run = os.environ["FLOW_RUN"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macro = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the DEF with its LEF views, and the cells' own layouts in place of the views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", macro + ".lef"),
]
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram, "gds", macro + ".gds"),
]
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(os.path.join(run, "final.def"), options)
top = layout.top_cell()
design = os.environ.get("FLOW_LEVEL", "nushagak_sld")
module = os.environ.get("FLOW_TOP", design)
if top.name != module:
    raise RuntimeError(f"gds: top cell is {top.name}, not {module}")

# every cell that the DEF places must have come with drawn shapes; the SRAM's
# own layout holds some empty cells of its bit array, which are not checked
placed = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty:
    raise RuntimeError(f"gds: {len(empty)} placed cells have no layout, among them {', '.join(empty[:5])}")

# no time stamps, so that the same DEF always streams to the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.join(run, design + ".gds"), options)
print(f"gds: {layout.cells()} cells written to {run}/{design}.gds")

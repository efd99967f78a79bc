# GDS of ssw from its final DEF

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Read the DEF through the kit's LEFs and layer map
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(refs, "sg13g2_sram", "lef", sram + ".lef"),
]

# Take the cells' drawn layouts from the kit's GDS in place of their LEF views
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {def_file}, top cell {top.name}", flush=True)

cell_gds = [
    os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(refs, "sg13g2_sram", "gds", sram + ".gds"),
]
for path in cell_gds:
    layout.read(path)
    print(f"merge_gds: streamed in {path}", flush=True)

# Fail on a cell that stayed empty, which would leave a hole in the layout
used = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit(f"merge_gds: no layout for {', '.join(empty)}")

# Keep only the design's own tree below the top cell
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Leave out the time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: wrote {gds_file} with {len(used)} cell masters", flush=True)

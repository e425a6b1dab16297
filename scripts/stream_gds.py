# ============================================================================
# stream_gds.py    Final DEF to GDS with the kit's cell layouts
# ============================================================================

# klayout -zz -rd def_file=DEF -rd gds_file=GDS -r scripts/stream_gds.py
# LEF paths in the technology file count from the DEF's folder, and a LEF that
# is not found only costs a warning and the signal vias, so every LEF is
# given here by its full path.

import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = f"{flow_home}/platforms/ihp-sg13g2"
sram = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram"
macros = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
design = "maltase_rect"

lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lefs += [f"{sram}/lef/{name}.lef" for name in macros]
layouts = [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{sram}/gds/{name}.gds" for name in macros]
for path in lefs + layouts:
    if not os.path.exists(path):
        sys.exit(f"stream_gds: {path} not found")

# DEF with its LEFs
tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cell abstracts from the LEFs give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAMs carry empty placeholder cells of their bit-cell kit
allowed_empty = ("RM_IHPSG13_1P_BITKIT", "RM_IHPSG13_2P_BITKIT")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith(allowed_empty)]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"stream_gds: cells without layout {empty[:10]}, orphans {orphans[:10]}")

result.write(gds_file)
print(f"stream_gds: {gds_file} written, {result.cells()} cells")

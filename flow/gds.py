# ------------------------------------------------------------------
# gds.py  GDS of one level from its routed DEF
# ------------------------------------------------------------------
import os
import re
import sys

import pya

kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["LEVEL"]
def_file = f"build/{top_name}/final.def"
gds_file = f"build/{top_name}/final.gds"

lef_files = [
    os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(kit_dir, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(kit_dir, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(kit_dir, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(kit_dir, "lef", "fakeram7_256x32.lef"),
    os.path.join(kit_dir, "lef", "fakeram7_64x256.lef"),
    os.path.join(kit_dir, "lef", "fakeregfile_32x46.lef"),
]
# The top takes the routed slice, read after the cells, in place of
# its abstract.
block_lef_files = {"lovcen_sfc": ["build/sfc_slice/sfc_slice.lef"]}
block_gds_files = {"lovcen_sfc": ["build/sfc_slice/final.gds"]}
lef_files += block_lef_files.get(top_name, [])

cell_gds_files = [
    os.path.join(kit_dir, "gds", "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(kit_dir, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(kit_dir, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]

# The memories have no layout in the kit and stay empty black boxes
empty_allowed = re.compile(r"^fake(ram|regfile)")

# ------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------

# The LEF paths are given whole, because those of the technology file
# count from the DEF's folder and the vias are lost without them.
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# The abstracts that the DEF reader made are cleared and filled from
# the kit's GDS, so every cell stays an instance of its own layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds_files:
    layout.read(path)

# A block's own vias take its name as a prefix, since the top's vias
# may share their names with other sizes. Its copies of the kit's cells
# are the same layouts as those read above, and replace them.
kit_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$|^fake(ram|regfile)")
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_gds_files.get(top_name, []):
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() != block_top.cell_index() and not kit_cell.search(cell.name):
            cell.name = f"{block_top.name}_{cell.name}"
    renamed = gds_file.replace(".gds", f"_{block_top.name}.gds")
    block.write(renamed)
    layout.read(renamed, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

faults = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"cell {cell.name} has no layout")
        faults += 1
    if cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {top_name}")
        faults += 1

if faults:
    sys.exit(1)

merged.write(gds_file)
print(f"wrote {gds_file}: {merged.cells()} cells")

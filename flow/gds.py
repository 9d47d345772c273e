# ------------------------------------------------------------------
# 9_gds.py  Slice GDS from the routed DEF and cell layouts
# ------------------------------------------------------------------
import os
import re
import sys

import pya

kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = "build/sfc_slice/final.def"
gds_file = "build/sfc_slice/final.gds"
top_name = "sfc_slice"

lef_files = [
    os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(kit_dir, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(kit_dir, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(kit_dir, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(kit_dir, "lef", "fakeram7_256x32.lef"),
    os.path.join(kit_dir, "lef", "fakeram7_64x256.lef"),
    os.path.join(kit_dir, "lef", "fakeregfile_32x46.lef"),
]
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

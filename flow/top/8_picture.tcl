# ------------------------------------------------------------------
# 8_picture.tcl  Pictures of the placed and routed top
# ------------------------------------------------------------------
source flow/common.tcl

read_kit_lefs
read_lef build/sfc_slice/sfc_slice.lef
read_def build/lovcen_sfc/final.def

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit
save_image -width 900 -area $area build/lovcen_sfc/final.png

# ------------------------------------------------------------------
# Cells alone
# ------------------------------------------------------------------

gui::set_display_controls "Nets/*" visible false
save_image -width 900 -area $area build/lovcen_sfc/final_cells.png

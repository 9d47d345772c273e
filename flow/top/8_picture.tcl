# ------------------------------------------------------------------
# 8_picture.tcl  Picture of the placed top
# ------------------------------------------------------------------
source flow/common.tcl

read_kit_lefs
read_lef build/sfc_slice/sfc_slice.lef
read_def build/lovcen_sfc/5_gpl.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit
set die [[ord::get_db_block] getDieArea]
save_image -width 900 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
  build/lovcen_sfc/5_gpl.png

# ------------------------------------------------------------------
# 8_picture.tcl  Picture of the placed slice
# ------------------------------------------------------------------
source flow/common.tcl

read_kit_lefs
read_def build/sfc_slice/5_gpl.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit
set die [[ord::get_db_block] getDieArea]
save_image -width 600 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
  build/sfc_slice/5_gpl.png

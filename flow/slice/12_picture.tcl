# ------------------------------------------------------------------
# 12_picture.tcl  Pictures of the routed slice and its congestion
# ------------------------------------------------------------------
source flow/common.tcl

read_kit_lefs
read_def build/sfc_slice/final.def

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit
save_image -width 600 -area $area build/sfc_slice/final.png

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------

# The viewer has no global routes from a DEF, so the map is the
# estimate from net boxes (RUDY) over the routed placement.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -width 600 -area $area build/sfc_slice/final_congestion.png

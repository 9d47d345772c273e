# ------------------------------------------------------------------
# 1_floorplan.tcl  Slice outline, rows and tracks
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/slice.tcl

read_kit_lefs
read_corner_liberty slow
read_verilog build/sfc_slice/synth.v
link_design sfc_slice
read_constraints constraints/sfc_slice.func.sdc

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

initialize_floorplan -site $site_name -rows $slice_rows -sites $slice_sites \
  -core_space 0
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "slice outline %.3f x %.3f um" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
report_design_area

stage_done build/sfc_slice/1_floorplan.odb

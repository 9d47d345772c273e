# ------------------------------------------------------------------
# sfc_slice.shift.sdc  Slice constraints, scan shift mode
# ------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition 80 -clock_path [get_clocks clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Design rules and variation
# ------------------------------------------------------------------
set_max_transition 160 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# -- memory derate, written by scripts/memory_derate.py; do not edit --
# The memories have a typical view only. Their delays and timing
# checks take the largest SS / TT and the smallest FF / TT ratio of
# the kit's own cells below, over every entry of their cell_rise and
# cell_fall tables in the RVT libraries, rounded outwards to the
# hundredth: a register's clock to output and an output buffer, the
# two stages of a memory's clock-to-output path.
#   cells:   BUFx2_ASAP7_75t_R, DFFHQNx1_ASAP7_75t_R
#   SS / TT: 1.242 to 1.600 over 196 entries
#   FF / TT: 0.670 to 0.770 over 196 entries
#   from:    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122, asap7sc7p5t_INVBUF_RVT_TT_nldm_220122, asap7sc7p5t_INVBUF_RVT_FF_nldm_220122, asap7sc7p5t_SEQ_RVT_SS_nldm_220123, asap7sc7p5t_SEQ_RVT_TT_nldm_220123, asap7sc7p5t_SEQ_RVT_FF_nldm_220123
# One value each way stands in every corner, so the slow ratio also
# lengthens late paths at TT and FF and the fast ratio shortens early
# paths at SS and TT, which only adds margin there. The setup and
# hold times take the slow ratio both ways, the larger requirement.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -late 1.60 -cell_delay $memories
set_timing_derate -early 0.66 -cell_delay $memories
set_timing_derate -late 1.60 -cell_check $memories
set_timing_derate -early 1.60 -cell_check $memories
# -- end of memory derate --

# ------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set inputs [get_ports {rst cmd_valid cmd_data[*] rd_credit fill_* pnl_strobe out_cw_credit scan_in[*]}]
set outputs [all_outputs]

set_input_delay {*}$clk_outside -max 4000 $inputs
set_input_delay {*}$clk_outside -min 0 $inputs
set_output_delay {*}$clk_outside -max 4000 $outputs
set_output_delay {*}$clk_outside -min 0 $outputs

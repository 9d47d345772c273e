# ------------------------------------------------------------------
# lovcen_sfc.shift.sdc  Top constraints, scan shift mode
# ------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 5 [get_clocks {clk hclk}]
set_max_transition 80 -clock_path [get_clocks {clk hclk}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the core reset bypasses its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Design rules and variation
# ------------------------------------------------------------------
set_max_transition 160 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[30]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[30]}]

set_input_delay {*}$hclk_outside -max 4000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 4000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

set clk_inputs [get_ports {noc?_req_ready noc?_rsp_valid noc?_rsp_data[*] noc?_rsp_err tile?_req_valid tile?_credit cwr_ready cwr_rsp_valid cwr_rsp_err}]
set clk_outputs [get_ports {noc?_req_valid noc?_req_addr[*] noc?_rsp_ready tile?_req_ready tile?_valid tile?_data[*] tile?_last tile?_tag[*] cwr_valid cwr_addr[*] cwr_data[*] cwr_strb[*] cwr_last}]

# scan chains 0 to 29
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]}]

foreach inputs [list $clk_inputs $scan_clk_inputs] {
  set_input_delay {*}$clk_outside -max 4000 $inputs
  set_input_delay {*}$clk_outside -min 0 $inputs
}

foreach outputs [list $clk_outputs $scan_clk_outputs] {
  set_output_delay {*}$clk_outside -max 4000 $outputs
  set_output_delay {*}$clk_outside -min 0 $outputs
}

# ------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------
# rst_n stays asynchronous while the tester shifts, and test_mode takes
# it past the synchronizer to the reset pipeline. Bound it as in the
# functional mode and drop the hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends on a
# synchronizer's first stage or on a FIFO word that is read only after a
# synchronized pointer allows it. Bound each to one core period, so that
# the bits of a Gray pointer arrive within one period of each other, and
# drop the hold check, which has no meaning between unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

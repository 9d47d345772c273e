# ------------------------------------------------------------------
# slice.tcl  Slice outline, macro, pin and grid numbers
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Sites of 0.054 um and rows of 0.270 um; core and die coincide
set slice_sites              2488   ;# 134.352 um
set slice_rows                722   ;# 194.940 um
set slice_utilization        0.48

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macro_keepout           2.000   ;# rows cut around every macro
set dense_top_gap           0.540   ;# top edge to the dense columns
set window_channel         32.400   ;# index bank to value bank
set macro_grid_y            2.160   ;# M4 track and row grid together

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer            M5
set pin_edge_margin         8.000   ;# keeps pins off the dense columns
set strap_pin_clearance     0.100   ;# M5 strap pair to the nearest pin

# Spans of the top edge, in um from the slice's left side, by the unit
# that each group faces at the top: tile rows up to the concentrators,
# NoC fill and commands down from the link, and the NoC requests,
# compressed words and status back to the hub. Buses are named without
# their index.
set pin_groups {
  scan_in   {8.0 8.4}     {scan_in}
  clock     {16.6 17.0}   {clk}
  output    {42.0 72.7}   {out_data out_valid pnl_strobe stat_errors scan_en}
  fill      {70.1 91.4}   {fill_data fill_valid fill_part pnl_add cmd_data cmd_valid
                           cmd_ready stat_noc_err stat_done}
  request   {90.6 100.7}  {fill_err rst rd_credit rd_valid rd_addr out_cw_valid out_cw_last
                           out_cw_credit out_cw_addr out_cw_strb stat_busy stat_panel
                           stat_scatter}
  scan_out  {42.0 100.7}  {scan_out}
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width              0.018
set m5_strap_width          0.120
set m5_strap_spacing        0.072
set m5_strap_pitch          4.800
set m5_strap_offset         1.200
set m6_strap_width          0.288
set m6_strap_spacing        0.096
set m6_strap_pitch          5.120
set m6_strap_offset         1.280
set memory_strap_pitch      0.600
set memory_strap_offset     0.300
set memory_grid_halo        0.500   ;# inside the keep-out, so edge rails keep their vias
set tap_distance           25.000

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density            0.70
set signal_layers        M2-M6
set clock_layers         M4-M6
set scan_chain_count            3
set scan_band_height       10.800
set sync_first_stage     *_sync.stage1*

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set cts_max_skew               30   ;# ps, port registers within 30 ps of the mean
set cts_max_slew               60   ;# ps at the sinks, under the 80 ps clock limit
set cts_wire_layer             M5
set dont_use_cells           {SDF* ICG* DFF* *x1p*_ASAP7*}
set port_buffer              BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

set repair_slew_margin         10   ;# percent
set repair_cap_margin          10   ;# percent
set setup_margin               10   ;# ps
set hold_margin                15   ;# ps at FF, for flat timing at the top
set hold_buffer_percent        10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route_bottom_layer         M2
set route_top_layer            M6
set route_layer_adjustment   0.25
set filler_cells             {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                              DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                              FILLERxp5_ASAP7_75t_*}

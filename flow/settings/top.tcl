# ------------------------------------------------------------------
# top.tcl  Top outline, channels, pins and grid numbers
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# W x H box, lower right quarter notched out for the router. W and H
# follow from the slice's outline: W = 6 w + 5 channel_x, rounded up
# to 0.432 um, and H = 2 (h + top_channel), 865.728 x 541.080 um for
# the 134.352 x 194.940 um slice.
set channel_x              11.904   ;# column pitch on the 0.048 um M5 track grid
set channel_y              11.880   ;# 44 rows, the band channel
set top_channel            75.600   ;# 280 rows along the top edge
set slice_keepout           1.080   ;# rows cut around every slice
set notch_row_margin        1.080   ;# rows above the notch that end at its left edge

# ------------------------------------------------------------------
# Hub region
# ------------------------------------------------------------------

# Units held to the hub site
set hub_units {
  u_noc0 u_noc1 u_cwr u_dispatcher u_descriptor_fifo u_completion_fifo
  u_reset_sync u_reset_pipe u_core_status_sync u_ahb_status_sync
  u_core_handshake u_ahb_handshake
}
set region_passes              64
set region_fanout_limit        64

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set notch_pin_layers     {M5 M7}
set notch_pin_depth         0.400   ;# pin length into the hub
set notch_pin_gap           0.100   ;# clearance to the notch blockage
set edge_pin_layer_v     M5
set edge_pin_layer_h     M4
set corner_keepout          2.000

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
set m7_strap_width          0.544
set m7_strap_spacing        0.480
set m7_strap_pitch          9.600
set m7_strap_offset         4.800
set mesh_strap_width        1.800   ;# under the 1.805 um two-cut rule and the 2 um limit
set mesh_pitch              6.250   ;# per net, VDD and VSS straps alternating
set bump_pitch             50.000   ;# per supply, VDD and VSS bumps interleaved
set bump_offset            12.500   ;# VDD bumps; VSS bumps half a pitch up and right
set bump_pad_length        16.000   ;# square pad over the M9 straps
set m6_m7_cut_pitch         0.078
set m7_m8_cut_pitch         0.304   ;# a few cuts for each crossing of the dense mesh
set m8_m9_cut_pitch         0.570
set tap_distance           25.000
set corridor_margin          0.300   ;# free M7 beside a crossing corridor, straps kept out
set corridor_gap             2.000   ;# crossings further apart take corridors of their own
set crossing_strap_slots        3   ;# M7 strap pairs kept inside each crossing corridor

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density            0.60
set signal_layers        M2-M7
set clock_layers         M4-M6     ;# off M7, so no clock net crosses a slice

# ------------------------------------------------------------------
# Slice link, concentrator and band regions
# ------------------------------------------------------------------
# x offsets from the site's left edge, and height in rows
set link_box_left                8.0
set link_box_right              100.0
set link_box_rows               30

# Concentrator regions along the top edge, height in rows
set concentrator_box_rows       74

# Buffers in the band channel over the pins of the lower slices
set crossing_buffer       BUFx12f_ASAP7_75t_R
set crossing_layers          M7     ;# one straight wire from the band channel to the link box
set crossing_track_layer  M7
set crossing_tracks_per_wire    3   ;# M7 tracks from one crossing to the next, two free between
set crossing_buffer_rows       12   ;# crossing buffers of one slice, staggered over these rows
set band_box_margin             4.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
set scan_chains_per_slice     3
set scan_band_height       10.800
set sync_first_stage     *_sync.stage1*
set link_scan_stages     u_link*.scan_*_stage*
set link_scan_count        48   ;# in and out of each of the 24 chains through the slices

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
set trunk_buffer      BUFx16f_ASAP7_75t_R
set tap_buffer        BUFx12f_ASAP7_75t_R
# Pads are the one part of a clock path made of small cells alone. In
# RVT they slow down by 1.86 times from FF to SS against about 1.71 for
# the mean arrival, whose trunks and slice trees carry long wires, so
# the write port's lanes with 15 pads came 61 ps late at SS and 32 ps
# early at FF in run T21. SLVT pads slow down by 1.60 times.
set pad_buffer        BUFx4_ASAP7_75t_SL
set trunk_spacing            150   ;# um between trunk buffers, M5
set tap_reach                130   ;# um from a group's anchor to the trunk node that it hangs on
set hub_port_units    {u_noc0 u_noc1 u_cwr}
set wide_gate_sinks           64   ;# registers behind a gate that takes a deeper tree
set pad_delay                 25   ;# ps, first guess for one pad buffer at SS
set pad_rounds                 4
set fast_weight             0.40   ;# share of the fast corner in the balance
set cts_max_skew              60   ;# ps, inside one leaf tree
set cts_max_slew              50   ;# ps at the sinks, under the 60 ps limit at TT
set cts_wire_layer            M5
set dont_use_cells           {SDF* ICG* DFF* *x1p*_ASAP7*}
set port_buffer              BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
set repair_slew_margin         10   ;# percent
set repair_cap_margin          10   ;# percent
set setup_margin               10   ;# ps
set hold_margin                10   ;# ps at FF
set hold_buffer_percent        10   ;# of instances in each repair; the area share is checked apart

# ------------------------------------------------------------------
# Fix on the routed top
# ------------------------------------------------------------------
set fix_setup_margin           15   ;# ps at SS
set fix_hold_margin            12   ;# ps; the router's extraction read hold 10 ps kinder than sign-off (run T20)
set fix_hold_buffer_percent     2   ;# of instances

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
set route_bottom_layer         M2
set route_top_layer            M7
set route_layer_adjustment   0.25
# Capacity held back at the foot of the top channel between slice 5's
# link box and the hub, where every wire from the hub to the left half
# turns (review finding L1), so that global routes spread up the channel
set throat_height             10.0
set throat_below_link_top      2.0   ;# um of the lower link box inside the throat
set throat_adjustment        {M2 0.5 M3 0.5 M4 0.5 M5 0.4 M6 0.4 M7 0.25}
set filler_cells             {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                              DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                              FILLERxp5_ASAP7_75t_*}

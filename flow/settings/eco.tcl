# ------------------------------------------------------------------
# eco.tcl  Hold and transition ECO numbers of both levels
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set eco_slew_margin             5   ;# percent of the 120 ps limit
set eco_cap_margin              5   ;# percent
set eco_hold_margin             4   ;# ps over the 10 ps uncertainty
set eco_setup_margin           20   ;# ps kept at SS while hold is repaired, for the routed wires
set eco_hold_buffer_percent     4   ;# of instances in each repair
set eco_hold_passes            10

# Delay cells for the hold ends that repair leaves, weakest first,
# each with the setup slack at SS in ps that an end must keep for it
set eco_delay_cells          {HB1xp67_ASAP7_75t_R  65  HB2xp67_ASAP7_75t_R  85
                              HB3xp67_ASAP7_75t_R 105  HB4xp67_ASAP7_75t_R 125}
set eco_delay_rounds            4

# ------------------------------------------------------------------
# Slice port paths and routed transitions
# ------------------------------------------------------------------

# Port paths are fitted to the worst placement by changing the
# threshold voltage or drive of their cells. The margins lie below the
# repair's own because the setup and hold windows of some inputs are
# narrower than both margins together.
set eco_port_setup_margin       3   ;# ps at SS, against the latest launch and earliest capture
set eco_port_hold_margin        2   ;# ps at FF, against the earliest launch and latest capture
set eco_port_changes            4   ;# cell changes tried on each port path

# After the route, drivers whose extracted nets still slew over the
# limit less this margin take a stronger cell, and the nets are routed
# again, in up to this many rounds.
set eco_routed_slew_margin     10   ;# percent of the 120 ps limit
set eco_route_rounds            3

# ------------------------------------------------------------------
# layout_hook.tcl  Settings of laypnr itself for the top's stages
# ------------------------------------------------------------------
# The top's stages source this file, named by LAYOUT_HOOK in the tool
# include, after they read the database and the constraints.

# laypnr buffers the inputs of hardened blocks and the wires over them
# against switching neighbours, which the table-based sign-off does not
# judge: at the top's global route that took 9,909 buffers into 9,581
# nets (RSZ-9972, 3,718 nets into or over the slices), most of them in
# the top channel beside the hub, against 2,760 with these cures off.
set_signoff_parts -noise_cures 0

# Routing layers of single nets
proc tool_keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Detailed route that takes the given nets first and stops after the
# given seconds of wall time, with what is left unsettled
proc tool_detailed_route_first {nets seconds args} {
  detailed_route {*}$args -first_nets $nets -droute_time_limit $seconds
}

# ------------------------------------------------------------------
# route_hook.tcl  laypnr's route cut by wall time, for the top's ECO stages
# ------------------------------------------------------------------
# The top's ECO stages source this file, named by ROUTE_HOOK in the
# tool include, through flow/top/eco_route.tcl.

# Detailed route that stops after the given seconds of wall time, with
# what is left unsettled
proc tool_detailed_route_limited {seconds args} {
  detailed_route {*}$args -droute_time_limit $seconds
}

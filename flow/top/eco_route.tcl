# ------------------------------------------------------------------
# eco_route.tcl  Detailed route of the top's ECO rounds
# ------------------------------------------------------------------
# Sourced by the ECO revision's stages of the top (9_eco, 9_setup,
# 9_route, 9_finish).

# Calls of each route, the first cut after eco_route_seconds of wall
# time and each further one after eco_route_again_seconds
set eco_route_calls             3
set eco_route_seconds         900
set eco_route_again_seconds   600

# The tool layer's route cut by wall time, from the file that it names
# in ROUTE_HOOK
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# A detailed route that ends after the given seconds, where the tool
# layer gives one; otherwise a plain detailed route with a note
proc detailed_route_limited {seconds args} {
  if {[info procs tool_detailed_route_limited] eq ""} {
    puts "note: no route cut by time, the route runs to its end"
    detailed_route {*}$args
    return
  }
  tool_detailed_route_limited $seconds {*}$args
}

# Routes the nets that have lost their wires in calls that each end
# after the given seconds of wall time, up to the given count of calls.
# Where a call leaves violations, the nets that its markers name, clock
# and held nets aside, lose their wires and the next call routes them
# afresh. On the base of run T32 the first ECO stage's single route
# went on for over half an hour between 24 and 92 violations in one
# 5 um spot of the hub's bottom row, where no pass gained; with the
# nets without wires routed first (-first_nets), three calls left over
# 4,000 violations. Returns the violations left.
proc route_eco_calls {report calls seconds again_seconds args} {
  set block [ord::get_db_block]
  set left 0
  for {set call 1} {$call <= $calls} {incr call} {
    set limit [expr {$call == 1 ? $seconds : $again_seconds}]
    puts "detailed route call $call: at most $limit s"
    detailed_route_limited $limit -output_drc $report {*}$args
    set file [open $report]
    set markers [read $file]
    close $file
    set left [regexp -all {violation type:} $markers]
    puts "detailed route call $call: $left violations left"
    if {$left == 0 || $call == $calls} {
      break
    }
    set ripped 0
    foreach token [lsort -unique [regexp -all -inline {net:\S+} $markers]] {
      set net [$block findNet [string range $token 4 end]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
    puts "detailed route call $call: $ripped nets of its markers routed afresh"
  }
  return $left
}

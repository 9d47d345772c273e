# ------------------------------------------------------------------
# eco_route.tcl  Detailed route of the top's ECO rounds
# ------------------------------------------------------------------
# Sourced by the ECO revision's stages of the top (9_eco, 9_setup,
# 9_route, 9_finish), after flow/top/procs.tcl.

# Calls of each route, each cut after this many seconds of wall time
set eco_route_calls             3
set eco_route_seconds         900

# Routes the nets that have lost their wires first, in calls that each
# end after the given seconds of wall time, up to the given count of
# calls. Where a call leaves violations, the nets that its markers name,
# clock and held nets aside, lose their wires and go first in the next
# call. In run E11 the first ECO stage's single call went on for over
# half an hour between 24 and 92 violations in one 5 um spot of the
# hub's bottom row. Needs detailed_route_first (flow/top/procs.tcl).
# Returns the violations left.
proc route_eco_calls {report calls seconds args} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  set left 0
  for {set call 1} {$call <= $calls} {incr call} {
    puts "detailed route call $call: [llength $nets] nets first, at most $seconds s"
    detailed_route_first $nets $seconds -output_drc $report {*}$args
    set file [open $report]
    set markers [read $file]
    close $file
    set left [regexp -all {violation type:} $markers]
    puts "detailed route call $call: $left violations left"
    if {$left == 0 || $call == $calls} {
      break
    }
    set nets {}
    foreach token [lsort -unique [regexp -all -inline {net:\S+} $markers]] {
      set net [$block findNet [string range $token 4 end]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend nets [$net getName]
    }
  }
  return $left
}

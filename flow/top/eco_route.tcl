# ------------------------------------------------------------------
# eco_route.tcl  Keep-out and detailed route of the top's ECO rounds
# ------------------------------------------------------------------
# Sourced by the ECO revision's stages of the top (9_eco, 9_setup,
# 9_route, 9_finish).

# Calls of each route, the first cut after eco_route_seconds of wall
# time and each further one after eco_route_again_seconds
set eco_route_calls             2
set eco_route_seconds        1200
set eco_route_again_seconds   600

# Boxes in um (x0 y0 x1 y1) where no ECO round changes a cell or a net
# or legalizes a new one: the hub's bottom rows at slice 5's upper right
# corner, where slice 2's crossings leave their corridor into the hub.
# On the base of run T32 the first ECO stage resized and added about 50
# cells there, and its route then stayed between 24 and 101 violations
# in x 413 to 440 um, y 465 to 478 um; taking the wires of the 40 nets
# that the markers named raised them to 860 and then 1,833. The route
# violations of run E10's first setup round lay in the same rows.
set eco_keepout_boxes         {{405 455 450 482}}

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
# nets without wires routed first, three calls left over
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

# Holds every cell that overlaps the boxes, and every net of such a
# cell, with dont_touch where they are not held already. Returns what
# release_keepout takes.
proc hold_keepout {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set overlapping 0
  set cells [dict create]
  set nets [dict create]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} {
        continue
      }
      incr overlapping
      if {![$inst isDoNotTouch]} {
        dict set cells [string map {\\ {}} [$inst getName]] 1
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN} && ![$net isDoNotTouch]} {
          dict set nets [string map {\\ {}} [$net getName]] 1
        }
      }
    }
  }
  set held_cells [dict keys $cells]
  set held_nets [dict keys $nets]
  foreach name $held_cells {
    set_dont_touch [get_cells $name]
  }
  foreach name $held_nets {
    set_dont_touch [get_nets $name]
  }
  puts "keep-out: $overlapping cells overlap, [llength $held_cells] cells and [llength $held_nets] nets held"
  return [list $held_cells $held_nets]
}

# Takes back what hold_keepout set, ahead of fill
proc release_keepout {keepout} {
  lassign $keepout cells nets
  foreach name $cells {
    unset_dont_touch [get_cells $name]
  }
  foreach name $nets {
    unset_dont_touch [get_nets $name]
  }
}

# Legalization with a placement blockage over each box, so that no new
# or resized cell lands inside; the blockages go again before the
# placement is checked, which would count the cells under them as off
# their rows.
proc detailed_placement_outside {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages {}
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

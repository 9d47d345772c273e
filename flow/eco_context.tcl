# ------------------------------------------------------------------
# eco_context.tcl  Slice port budgets moved to a placement's clock
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Arrivals at the slice placements
# ------------------------------------------------------------------

# Reads a file of scripts/slice_arrivals.tcl into a dict from slice
# instance to its arrivals, each counted from the clock's arrival at
# that slice's clk pin: first and last launch at the top registers
# that feed its inputs, first and last capture at those that its
# outputs feed.
proc read_arrivals {file} {
  set contexts [dict create]
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 9} {
      close $in
      error "$file: line not understood: $line"
    }
    lassign $line slice corner clock launch_first launch_last launch_count capture_first capture_last capture_count
    dict set contexts $slice [dict create \
      launch_first  [expr {$launch_first - $clock}] \
      launch_last   [expr {$launch_last - $clock}] \
      capture_first [expr {$capture_first - $clock}] \
      capture_last  [expr {$capture_last - $clock}]]
  }
  close $in
  if {[dict size $contexts] == 0} {
    error "$file holds no slice"
  }
  return $contexts
}

# ------------------------------------------------------------------
# Port budgets as read
# ------------------------------------------------------------------

# Every input and output delay in force, as {kind side value clock
# reference port} rows, taken from the constraints as the timer writes
# them so that they follow whatever the mode's files say.
proc port_budgets {scratch_file} {
  write_sdc $scratch_file
  set in [open $scratch_file r]
  set text [read $in]
  close $in
  file delete $scratch_file
  set budgets {}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*)$} $line -> kind value rest]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $rest -> clock] ||
        ![regexp {\-(min|max)} $rest -> side] ||
        ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $rest -> port]} {
      error "delay line not understood: $line"
    }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> reference
    lappend budgets [list $kind $side $value $clock $reference $port]
  }
  if {[llength $budgets] == 0} {
    error "no input or output delay is set"
  }
  return $budgets
}

# Arrival of the clock at a reference pin, midway between early and
# late, in one scene or in the session's only one; 0 for a delay that
# counts from the clock's edge itself
proc reference_arrival {reference {scene ""}} {
  if {$reference eq ""} {
    return 0.0
  }
  set pin [get_pins $reference]
  if {$scene eq ""} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $reference in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# ------------------------------------------------------------------
# Context
# ------------------------------------------------------------------

# Sets every port delay again, moved from the slice's own registers to
# the top registers of a placement. A launch that comes earlier than
# the reference pin's clock makes input hold harder, a capture that
# comes later makes output hold harder. scene_offsets maps each scene
# (or "" for the session's only one) to some of launch_first,
# launch_last, capture_first and capture_last, counted from the
# slice's clk pin, and the hardest delay over the scenes that give one
# is set. With add set, the moved delays join the budgets, so the
# harder of the two binds at each port.
proc apply_port_context {budgets scene_offsets {add 0}} {
  set arrivals [dict create]
  foreach row $budgets {
    lassign $row kind side value clock reference port
    if {$kind eq "input"} {
      set key [expr {$side eq "min" ? "launch_first" : "launch_last"}]
    } else {
      set key [expr {$side eq "min" ? "capture_last" : "capture_first"}]
    }
    set delays {}
    dict for {scene offsets} $scene_offsets {
      if {![dict exists $offsets $key]} {
        continue
      }
      if {![dict exists $arrivals $reference $scene]} {
        dict set arrivals $reference $scene [reference_arrival $reference $scene]
      }
      set moved [expr {[dict get $offsets $key] - [dict get $arrivals $reference $scene]}]
      lappend delays [expr {$kind eq "input" ? $value + $moved : $value - $moved}]
    }
    if {[llength $delays] == 0} {
      continue
    }
    set delay [expr {$side eq "min" ? [tcl::mathfunc::min {*}$delays] : [tcl::mathfunc::max {*}$delays]}]
    set options [list -$side -clock $clock]
    if {$reference ne ""} {
      lappend options -reference_pin [get_pins $reference]
    }
    if {$add} {
      lappend options -add_delay
    }
    set_${kind}_delay {*}$options $delay [get_ports $port]
  }
}

# The hardest context of several: the earliest first launch and
# latest last capture for hold, the latest last launch and earliest
# first capture for setup
proc worst_context {contexts} {
  set worst [dict create]
  dict for {slice offsets} $contexts {
    dict for {key value} $offsets {
      if {![dict exists $worst $key]} {
        dict set worst $key $value
        continue
      }
      set kept [dict get $worst $key]
      if {$key in {launch_first capture_first}} {
        dict set worst $key [expr {min($kept, $value)}]
      } else {
        dict set worst $key [expr {max($kept, $value)}]
      }
    }
  }
  return $worst
}

# ------------------------------------------------------------------
# Cells that the ECO may change
# ------------------------------------------------------------------

# Registers, memories, cells on the clock network and cells held
# frozen keep their masters.
proc changeable_cell {cell} {
  set name [get_full_name $cell]
  if {[info exists ::eco_frozen_cells] && [dict exists $::eco_frozen_cells $name]} {
    return 0
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

# Cells of the same function, any threshold voltage and at most
# width_factor times as wide, that the flow does not leave unused
proc swap_choices {cell dont_use width_factor} {
  set current [get_name [get_lib_cells -of_objects $cell]]
  set width [[[ord::get_db] findMaster $current] getWidth]
  set choices {}
  foreach lib_cell [sta::find_equiv_cells [lindex [get_lib_cells -of_objects $cell] 0]] {
    set name [get_name $lib_cell]
    if {$name eq $current || $name in $choices} {
      continue
    }
    set unused 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set unused 1
      }
    }
    set master [[ord::get_db] findMaster $name]
    if {$unused || $master eq "NULL" || [$master getWidth] > $width_factor * $width} {
      continue
    }
    lappend choices $name
  }
  return $choices
}

# Worst slew in ps on every net that a cell's pins reach
proc cell_slew {cell} {
  set worst 0.0
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# ------------------------------------------------------------------
# Port paths in every placement
# ------------------------------------------------------------------

# Lowest margin left over every path through the output pins of the
# given cells: setup slack less its margin in the setup scene, hold
# slack less its margin in the hold scene
proc window_score {cells window} {
  dict with window {}
  set score 1e9
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach path_end [find_timing_paths -through $pin -path_delay max -scenes $setup_scene] {
        set score [expr {min($score, [get_property $path_end slack] - $setup_margin)}]
      }
      foreach path_end [find_timing_paths -through $pin -path_delay min -scenes $hold_scene] {
        set score [expr {min($score, [get_property $path_end slack] - $hold_margin)}]
      }
    }
  }
  return $score
}

# Score of the cells after each takes its master of the list, or
# nothing where a net then slews over the limit; the masters are put
# back after.
proc try_masters {cells masters window} {
  set before [lmap cell $cells {get_name [get_lib_cells -of_objects $cell]}]
  foreach cell $cells master $masters {
    replace_cell $cell $master
  }
  set score [window_score $cells $window]
  foreach cell $cells {
    if {[cell_slew $cell] > [dict get $window slew_limit]} {
      set score ""
    }
  }
  foreach cell $cells master $before {
    replace_cell $cell $master
  }
  return $score
}

# Port paths that miss the setup margin against the latest placement
# or the hold margin against the earliest are fitted by giving their
# cells other threshold voltages or drives. A lower threshold buys far
# more at SS than it costs at FF, so a path that is short of both can
# often be fitted. Each step takes the single change, or failing that
# the pair of changes, that most raises the lowest margin of every path
# through the cells on the path, so that no other path is made worse
# than the margins. Returns the changed cells as name and new master.
proc fit_port_paths {window max_changes dont_use} {
  dict with window {}
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set outputs [all_outputs]
  set ends {}
  foreach {side scene margin} [list max $setup_scene $setup_margin min $hold_scene $hold_margin] {
    foreach ports [list [list -from $inputs] [list -to $outputs]] {
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene {*}$ports -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cells {}
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
            continue
          }
          set cell [get_cells -of_objects $pin]
          if {[get_property $pin direction] eq "output" && [changeable_cell $cell]} {
            lappend cells $cell
          }
        }
        lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $cells]
      }
    }
  }

  set changed [dict create]
  set unfitted {}
  foreach end $ends {
    lassign $end endpoint slack cells
    for {set step 0} {$step < $max_changes} {incr step} {
      set now [window_score $cells $window]
      if {$now >= 0} {
        break
      }
      set best_score $now
      set best {}
      foreach cell $cells {
        foreach master [swap_choices $cell $dont_use 2] {
          set score [try_masters [list $cell] [list $master] $window]
          if {$score ne "" && $score > $best_score + 0.05} {
            set best_score $score
            set best [list [list $cell] [list $master]]
          }
        }
      }
      if {[llength $best] == 0} {
        for {set first 0} {$first < [llength $cells]} {incr first} {
          for {set second [expr {$first + 1}]} {$second < [llength $cells]} {incr second} {
            set pair [list [lindex $cells $first] [lindex $cells $second]]
            foreach master_first [swap_choices [lindex $pair 0] $dont_use 2] {
              foreach master_second [swap_choices [lindex $pair 1] $dont_use 2] {
                set score [try_masters $pair [list $master_first $master_second] $window]
                if {$score ne "" && $score > $best_score + 0.05} {
                  set best_score $score
                  set best [list $pair [list $master_first $master_second]]
                }
              }
            }
          }
        }
      }
      if {[llength $best] == 0} {
        break
      }
      foreach cell [lindex $best 0] master [lindex $best 1] {
        replace_cell $cell $master
        dict set changed [get_full_name $cell] $master
      }
    }
    set left [window_score $cells $window]
    if {$left < 0} {
      lappend unfitted [format "%s %.2f" $endpoint $left]
    }
  }
  puts "port paths: [llength $ends] under the margins, [dict size $changed] cells changed, [llength $unfitted] left"
  foreach line [lrange $unfitted 0 9] {
    puts "  left under the margins: $line ps"
  }
  return $changed
}

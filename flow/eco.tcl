# ------------------------------------------------------------------
# eco.tcl  Procedures shared by the ECO stages of both levels
# ------------------------------------------------------------------

# Settings of the layout tool itself for an ECO, from the file that
# the tool layer names in ECO_HOOK; none without it
proc eco_tool_settings {} {
  if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
  }
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------
# Frozen objects
# ------------------------------------------------------------------

# The top's crossing buffers and the M7 wires between them stay as
# routed. No buffer can stand over a slice, and repair would otherwise
# crowd the link boxes with buffers that do not shorten the wire.
# Returns the counts.
proc hold_crossings {} {
  set cells 0
  set nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(band|link|cross)[0-9]+_buf} [$inst getName]]} {
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
    incr cells
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(band|link|cross)[0-9]+_buf} [[$iterm getInst] getName]]} {
        set_dont_touch [get_nets [$net getName]]
        incr nets
        break
      }
    }
  }
  return [list $cells $nets]
}

# Clock nets, the cells that drive them and those that they clock,
# macros and hardened blocks are left as they are, so that no register
# is resized under the frozen tree. Returns the counts.
proc freeze_clocks_and_blocks {} {
  set block [ord::get_db_block]
  set nets {}
  set drivers {}
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      } else {
        lappend sinks [[$iterm getInst] getName]
      }
    }
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getName]
    }
  }
  set drivers [lsort -unique $drivers]
  set sinks [lsort -unique $sinks]
  set ::eco_frozen_cells [dict create]
  foreach name [lsort -unique [concat $drivers $sinks $blocks]] {
    set cell_name [string map {\\ {}} $name]
    set_dont_touch [get_cells $cell_name]
    dict set ::eco_frozen_cells $cell_name 1
  }
  foreach name $nets {
    set_dont_touch [get_nets [string map {\\ {}} $name]]
  }
  return [list [llength $nets] [llength $drivers] [llength $sinks] [llength $blocks]]
}

# Frozen cells that are PLACED are made FIRM, and the list that
# restore_status takes to give them back is returned. A resize that
# needs room otherwise shifts its neighbours, frozen or not.
proc hold_frozen_cells {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::eco_frozen_cells [string map {\\ {}} [$inst getName]]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend saved $inst PLACED
      $inst setPlacementStatus FIRM
    }
  }
  return $saved
}

# ------------------------------------------------------------------
# Snapshots of the base
# ------------------------------------------------------------------

# Instance name to {master x y orientation status}, fill left out
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] \
      [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Net name to its count of instance and port pins
proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set snapshot [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
  return $snapshot
}

# Instances added, resized and moved since the snapshot, and those of
# the snapshot that are gone, as four lists of names
proc changed_instances {snapshot} {
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $snapshot $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $snapshot $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $snapshot] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [list $added $resized $moved $removed]
}

# Of the resized instances, those whose new master has the outline and
# pin shapes of the old one, as the kit's threshold-voltage flavours of
# a cell have: they need neither a new place nor new wires. Returns two
# lists, those kept and the rest.
proc footprint_kept {snapshot resized} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set kept {}
  set other {}
  foreach name $resized {
    set old [$db findMaster [lindex [dict get $snapshot $name] 0]]
    set new [[$block findInst $name] getMaster]
    if {$old ne "NULL" && [master_shape $old] eq [master_shape $new]} {
      lappend kept $name
    } else {
      lappend other $name
    }
  }
  return [list $kept $other]
}

# Outline and signal pin shapes of a master, as a list to compare
proc master_shape {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}

# ------------------------------------------------------------------
# Legalizing new and resized cells alone
# ------------------------------------------------------------------

# Every placed cell of the base that was not resized is locked, so
# that legalizing moves only new and resized cells; returns what must
# be given back after.
proc lock_unchanged {snapshot resized} {
  set changed [dict create]
  foreach name $resized {
    dict set changed $name 1
  }
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ![dict exists $snapshot $name] || [dict exists $changed $name]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      lappend saved $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $saved
}

proc restore_status {saved} {
  foreach {inst status} $saved {
    $inst setPlacementStatus $status
  }
}

# ------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------

# Nets that are new, whose pin count changed, or that reach a cell
# that is new, resized or moved. Their wires are destroyed, so that
# the router joins their pins afresh.
proc destroy_touched_wires {net_snapshot changed_names} {
  set changed [dict create]
  foreach name $changed_names {
    dict set changed $name 1
  }
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set hit ""
    if {![dict exists $net_snapshot $name]} {
      set hit "it is new"
    } elseif {[dict get $net_snapshot $name] != $pins} {
      set hit "its pin count went from [dict get $net_snapshot $name] to $pins"
    } else {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set hit "[[$iterm getInst] getName] changed"
          break
        }
      }
    }
    if {$hit eq ""} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "clock net $name would be routed again: $hit"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# ------------------------------------------------------------------
# Hold ends that repair leaves
# ------------------------------------------------------------------

# Place of a pin or port in um, where a cell that serves it goes
proc pin_location {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[catch {$object getAvgXY} xy] || [lindex $xy 0] == 0} {
    set box [$object getBBox]
    set xy [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $xy found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Puts a delay cell in front of each end that still misses hold by
# more than the margin allows, as long as its setup slack at the slow
# corner keeps the cell's reserve. Repeats with the next stronger cell
# for ends that still miss. delay_cells alternates cell and reserve in
# ps. Returns the count of cells added.
proc pad_hold_ends {delay_cells rounds margin setup_scene} {
  set added 0
  set cell_index 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend ends [get_property $path_end endpoint] [get_property $path_end slack]
    }
    if {[llength $ends] == 0} {
      break
    }
    lassign [lrange $delay_cells [expr {2 * $cell_index}] [expr {2 * $cell_index + 1}]] cell reserve
    set round_added 0
    foreach {pin slack} $ends {
      set setup [find_timing_paths -path_delay max -to $pin -scenes $setup_scene]
      if {[llength $setup] == 0 || [get_property [lindex $setup 0] slack] < $reserve} {
        continue
      }
      # An output port keeps its strong driver, and the delay cell goes
      # in front of that driver, never onto the port's own wire.
      set port [get_ports -quiet [get_full_name $pin]]
      if {[llength $port] == 1} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
        set inputs [get_pins -quiet -of_objects [get_cells -quiet -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} {
          continue
        }
        set pin [lindex $inputs 0]
      }
      # A register under the frozen tree is held with dont_touch, which
      # would refuse a buffer at its input as well.
      set load [get_cells -of_objects $pin]
      set held [dict exists $::eco_frozen_cells [get_full_name $load]]
      if {$held} {
        unset_dont_touch $load
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold -net_name hold_net \
        -location [pin_location [sta::sta_to_db_pin $pin]]
      if {$held} {
        set_dont_touch $load
      }
      incr round_added
    }
    puts "hold padding round $round: [expr {[llength $ends] / 2}] ends under $margin ps, $round_added $cell added"
    incr added $round_added
    if {$round_added == 0} {
      break
    }
    set cell_index [expr {min($cell_index + 1, [llength $delay_cells] / 2 - 1)}]
  }
  return $added
}

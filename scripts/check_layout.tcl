# ------------------------------------------------------------------
# check_layout.tcl  Placed levels against floorplan and scan targets
# ------------------------------------------------------------------

# Level and settings, the flow's unless the test case names others
set level $::env(CHECK_LEVEL)
set settings_file flow/settings/$level.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
source $settings_file

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set target_utilization   48.0
set max_channel          12.0
set max_chain_flops      4000
set aspect_ratio         1.6
set slice_top_layer      M6
set top_top_layer        M7
set slice_chain_count    3
set top_chain_count      31

# ------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------

set failures 0

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "fail: $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grown {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
               [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# ------------------------------------------------------------------
# Shared checks
# ------------------------------------------------------------------

# Standard cells inside a keep-out around each block instance, and rows
# that enter it.
proc check_keepouts {margin_um} {
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron]) - 1}]
  set zones {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend zones [$inst getName] [grown [box_of [$inst getBBox]] $margin]
    } else {
      lappend cells $inst
    }
  }
  set intruders {}
  foreach inst $cells {
    set box [box_of [$inst getBBox]]
    foreach {name zone} $zones {
      if {[overlaps $box $zone]} {
        lappend intruders "[$inst getName] at $name"
        break
      }
    }
  }
  judge [expr {[llength $intruders] == 0}] \
    "no cell within $margin_um um of a macro ([llength $intruders] found[lrange $intruders 0 2])"
  set rows 0
  foreach row [$block getRows] {
    foreach {name zone} $zones {
      if {[overlaps [box_of [$row getBBox]] $zone]} {
        incr rows
        break
      }
    }
  }
  judge [expr {$rows == 0}] "no row within $margin_um um of a macro ($rows found)"
}

# Supply and signal shapes stay on or below the level's top layer.
proc check_layers {top_layer} {
  set block [ord::get_db_block]
  set limit [layer_number $top_layer]
  set high {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] eq "SIGNAL" && [layer_number $layer] > $limit} {
          lappend high "pin [$bterm getName] on $layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [regexp {M(\d+)} [$wire getName] -> number] && $number > $limit} {
      lappend high "net [$net getName]"
    }
  }
  judge [expr {[llength $high] == 0}] \
    "signal pins and wires on $top_layer or below ([llength $high] above[lrange $high 0 2])"
}

# The driver of a net through buffers and inverters, back to a port or
# a register, for tracing scan and clock paths.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

# The plain flops that carry a slice's chains through its link, named
# by the top's settings
proc is_link_stage {inst} {
  global link_scan_stages
  return [expr {[info exists link_scan_stages] &&
                [string match $link_scan_stages [$inst getName]] &&
                [string match DFFHQN* [[$inst getMaster] getName]]}]
}

# Follows one chain from its scan input port. Returns the flops in order
# and the port or slice pin where it ends.
proc trace_chain {start_net} {
  set flops {}
  set net $start_net
  set seen {}
  while {1} {
    if {[dict exists $seen [$net getName]]} {
      return [list $flops "loop at [$net getName]"]
    }
    dict set seen [$net getName] 1
    set next {}
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend next flop $inst
      } elseif {$pin eq "D" && [is_link_stage $inst]} {
        lappend next flop $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next repeater [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] getName] eq "sfc_slice"} {
        lappend next slice "[$inst getName]/$pin"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend next port [$bterm getName]
      }
    }
    set hops [dict create]
    foreach {kind item} $next {
      dict lappend hops $kind $item
    }
    if {[dict exists $hops flop]} {
      if {[llength [dict get $hops flop]] > 1} {
        return [list $flops "fork at [$net getName]"]
      }
      set flop [dict get $hops flop]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        return [list $flops "open after [$flop getName]"]
      }
    } elseif {[dict exists $hops port]} {
      return [list $flops "port [lindex [dict get $hops port] 0]"]
    } elseif {[dict exists $hops slice]} {
      return [list $flops "slice [lindex [dict get $hops slice] 0]"]
    } elseif {[dict exists $hops repeater]} {
      set net [lindex [dict get $hops repeater] 0]
    } else {
      return [list $flops "open at [$net getName]"]
    }
  }
}

proc check_chain {chain flops end expected_end pattern} {
  global max_chain_flops
  set count [llength $flops]
  judge [expr {$end eq $expected_end}] "scan chain $chain ends at $expected_end (it ends at $end)"
  judge [expr {$count <= $max_chain_flops}] "scan chain $chain holds $count flops, at most $max_chain_flops"
  if {$count > 0} {
    set last [[lindex $flops end] getName]
    judge [expr {![string match $pattern $last]}] \
      "scan chain $chain does not end on a synchronizer's first stage ($last)"
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc check_scan_enable {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set loose 0
  foreach inst [scan_flops] {
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        set net NULL
        break
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
    if {$net eq "NULL"} {
      incr loose
    }
  }
  judge [expr {$loose == 0}] "every scan flop's SE comes from scan_en ($loose do not)"
}

# ------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------

proc check_slice {} {
  global target_utilization slice_utilization macro_keepout pin_edge_margin
  global slice_top_layer signal_layers pin_layer scan_chain_count
  global slice_chain_count sync_first_stage
  set block [ord::get_db_block]
  set die [box_of [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set core [$block getCoreArea]

  # settings
  judge [expr {abs($slice_utilization * 100 - $target_utilization) < 0.01}] \
    "the settings size the slice at $target_utilization% ([expr {$slice_utilization * 100}]%)"
  judge [expr {$macro_keepout > 0}] "the settings keep $macro_keepout um clear around memories"
  judge [expr {$scan_chain_count == $slice_chain_count}] \
    "the settings make $slice_chain_count scan chains ($scan_chain_count)"
  set highest [lindex [split $signal_layers -] end]
  judge [expr {[layer_number $highest] <= [layer_number $slice_top_layer] &&
               [layer_number $pin_layer] <= [layer_number $slice_top_layer]}] \
    "the settings route on $slice_top_layer or below ($signal_layers, pins $pin_layer)"

  # utilization
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge [expr {$utilization <= $target_utilization}] \
    [format "utilization %.1f%% of %.0f um2, at most %.1f%%" $utilization $core_area $target_utilization]

  # keep-outs
  check_keepouts $macro_keepout

  # macros
  set centre [expr {($die_x1 + $die_x2) / 2}]
  set wrong {}
  set columns [dict create left 0 right 0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_of [$inst getBBox]]
    set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set expected [expr {$middle < $centre ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
      dict incr columns [expr {$middle < $centre ? "left" : "right"}]
    }
  }
  judge [expr {[llength $wrong] == 0}] \
    "every memory faces the slice's middle, MY on the left and R0 on the right ([llength $wrong] wrong[lrange $wrong 0 2])"
  judge [expr {[dict get $columns left] == 8 && [dict get $columns right] == 8}] \
    "the dense banks stand in two columns of eight ($columns)"

  # pins
  set off_edge {}
  set margin [expr {round($pin_edge_margin * [$block getDbUnitsPerMicron])}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] != $die_y2 || [$box xMin] < $die_x1 + $margin || [$box xMax] > $die_x2 - $margin} {
      lappend off_edge [$bterm getName]
    }
  }
  judge [expr {[llength $off_edge] == 0}] \
    "every signal pin is on the top edge clear of the dense columns ([llength $off_edge] elsewhere[lrange $off_edge 0 2])"
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  judge [expr {$supply_layers eq $slice_top_layer}] "supply pins on $slice_top_layer only ($supply_layers)"

  # layers
  check_layers $slice_top_layer

  # scan
  set chained 0
  for {set chain 0} {$chain < $slice_chain_count} {incr chain} {
    set start [[$block findBTerm scan_in\[$chain\]] getNet]
    lassign [trace_chain $start] flops end
    check_chain $chain $flops $end "port scan_out\[$chain\]" $sync_first_stage
    incr chained [llength $flops]
  }
  set total [llength [scan_flops]]
  judge [expr {$chained == $total}] "every scan flop is on a chain ($chained of $total)"
  check_scan_enable
}

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

# The port or clock that drives a flop's clock pin, through buffers and
# clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input_pin [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set input [$gate findITerm $input_pin]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc check_top {} {
  global max_channel aspect_ratio channel_x channel_y top_top_layer signal_layers
  global slice_keepout top_chain_count slice_chain_count sync_first_stage link_scan_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [box_of [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set width [um [expr {$die_x2 - $die_x1}]]
  set height [um [expr {$die_y2 - $die_y1}]]
  set notch_x [expr {($die_x1 + $die_x2) / 2}]
  set notch_y [expr {($die_y1 + $die_y2) / 2}]
  set notch [list $notch_x $die_y1 $die_x2 $notch_y]
  set tolerance [expr {round(0.06 * $dbu)}]

  # settings and outline
  judge [expr {$channel_x <= $max_channel && $channel_y <= $max_channel}] \
    "the settings keep channels at $max_channel um or less ($channel_x, $channel_y)"
  set highest [lindex [split $signal_layers -] end]
  judge [expr {[layer_number $highest] <= [layer_number $top_top_layer]}] \
    "the settings route signals on $top_top_layer or below ($signal_layers)"
  judge [expr {abs($width / $height - $aspect_ratio) < 0.005}] \
    [format "outline %.3f x %.3f um, %.4f to 1" $width $height [expr {$width / $height}]]

  # notch
  set placement_covered 0
  foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    if {![$blockage isSoft] && [lindex $box 0] <= $notch_x && [lindex $box 1] <= $die_y1 &&
        [lindex $box 2] >= $die_x2 && [lindex $box 3] >= $notch_y} {
      set placement_covered 1
    }
  }
  judge $placement_covered "a placement blockage covers the notch"
  set open_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [box_of [$obstruction getBBox]]
      if {[[$obstruction getBBox] getTechLayer] eq $layer &&
          [lindex $box 0] <= $notch_x && [lindex $box 1] <= $die_y1 &&
          [lindex $box 2] >= $die_x2 && [lindex $box 3] >= $notch_y} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers [$layer getName]
    }
  }
  judge [expr {[llength $open_layers] == 0}] "routing blockages cover the notch on every layer (open: $open_layers)"
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $notch]} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} {
      lappend inside [$row getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps [box_of $box] $notch]} {
          lappend inside "[$net getName] wire"
          break
        }
      }
    }
  }
  judge [expr {[llength $inside] == 0}] \
    "nothing is placed or routed in the notch ([llength $inside] found[lrange $inside 0 2])"

  # slice sites
  set sites {}
  set turned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sfc_slice"} {
      regexp {(\d+)$} [$inst getName] -> index
      dict set sites $index [box_of [$inst getBBox]]
      if {[$inst getOrient] ne "R0"} {
        lappend turned [$inst getName]
      }
    }
  }
  judge [expr {[dict size $sites] == 8}] "eight slice instances ([dict size $sites])"
  judge [expr {[llength $turned] == 0}] "every slice is placed R0 ($turned)"
  if {[dict size $sites] == 8} {
    set lower [dict get $sites 0]
    set upper [dict get $sites 3]
    judge [expr {[lindex $upper 1] >= $notch_y - $tolerance}] "the upper band stands above the notch"
    judge [expr {[lindex [dict get $sites 2] 2] <= $notch_x}] "the short leg stands left of the notch"
    set band_gap [um [expr {[lindex $upper 1] - [lindex $lower 3]}]]
    judge [expr {$band_gap >= 0 && $band_gap <= $max_channel}] \
      [format "band channel %.3f um, at most %.1f" $band_gap $max_channel]
    set widest 0.0
    foreach {left right} {0 1 1 2 3 4 4 5 6 7} {
      set gap [um [expr {[lindex [dict get $sites $right] 0] - [lindex [dict get $sites $left] 2]}]]
      set widest [expr {max($widest, $gap)}]
    }
    set hub_gap [um [expr {[lindex [dict get $sites 6] 0] - [lindex [dict get $sites 5] 2]}]]
    judge [expr {$widest <= $max_channel}] \
      [format "channels between slices %.3f um at most, limit %.1f" $widest $max_channel]
    foreach {index column band} {0 0 lower 1 1 lower 2 2 lower 3 0 upper 4 1 upper 5 2 upper} {
      set box [dict get $sites $index]
      set reference [dict get $sites [expr {$band eq "lower" ? 0 : 3}]]
      judge [expr {[lindex $box 1] == [lindex $reference 1]}] "slice $index stands in the $band band"
    }
    judge [expr {[lindex [dict get $sites 6] 1] == [lindex $upper 1] &&
                 [lindex [dict get $sites 7] 1] == [lindex $upper 1] &&
                 [lindex [dict get $sites 6] 0] > $notch_x}] \
      "slices 6 and 7 stand in the upper band above the notch ([format %.1f $hub_gap] um from slice 5)"
  }

  # keep-outs
  check_keepouts $slice_keepout

  # pins
  set misplaced {}
  set hub_x2 [expr {[lindex [dict get $sites 6] 0]}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    lassign [box_of [$bterm getBBox]] x1 y1 x2 y2
    if {[regexp {^tile(\d)_} $name -> port]} {
      set pair [expr {$port < 3 ? [list $port [expr {$port + 3}]] : {6 7}}]
      set left [lindex [dict get $sites [lindex $pair end]] 0]
      set right [lindex [dict get $sites [lindex $pair end]] 2]
      if {$port == 3} {
        set left [lindex [dict get $sites 6] 0]
      }
      set ok [expr {$y2 == $die_y2 && $x1 >= $left && $x2 <= $right}]
    } elseif {[regexp {^(noc|cwr_|clk$|rst_n$)} $name]} {
      set ok [expr {$y1 >= $notch_y && $y1 - $notch_y < $dbu && $x1 >= $notch_x && $x2 <= $hub_x2}]
    } elseif {[regexp {^(h|irq$)} $name]} {
      set ok [expr {$x1 == $die_x1}]
    } else {
      set ok [expr {$x1 == $die_x1 || $x2 == $die_x2 || $y1 == $die_y1 || $y2 == $die_y2}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  judge [expr {[llength $misplaced] == 0}] \
    "tile ports above their pairs, NoC, write and clk on the notch, AHB-Lite on the left ([llength $misplaced] elsewhere[lrange $misplaced 0 2])"

  # layers
  check_layers $top_top_layer

  # scan through the slices, one link stage each way
  set slice_chains [expr {8 * $slice_chain_count}]
  set stages 0
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set slice [expr {$chain / $slice_chain_count}]
    set local [expr {$chain % $slice_chain_count}]
    lassign [trace_chain [[$block findBTerm scan_in\[$chain\]] getNet]] flops end
    # The database escapes bus brackets in flop names
    set names [lmap flop $flops {string map {\\ {}} [$flop getName]}]
    judge [expr {[llength $flops] == 1 &&
                 [string first "u_link$slice.scan_in_stage\[$local\]" [lindex $names 0]] == 0 &&
                 $end eq "slice u_slice$slice/scan_in\[$local\]"}] \
      "scan chain $chain enters u_slice$slice/scan_in\[$local\] through its link stage alone ($names, $end)"
    incr stages [llength $flops]
    set out_net [[[$block findInst u_slice$slice] findITerm scan_out\[$local\]] getNet]
    lassign [trace_chain $out_net] flops end
    # The database escapes bus brackets in flop names
    set names [lmap flop $flops {string map {\\ {}} [$flop getName]}]
    judge [expr {[llength $flops] == 1 &&
                 [string first "u_link$slice.scan_out_stage\[$local\]" [lindex $names 0]] == 0 &&
                 $end eq "port scan_out\[$chain\]"}] \
      "scan chain $chain leaves u_slice$slice/scan_out\[$local\] through its link stage alone ($names, $end)"
    incr stages [llength $flops]
  }
  set plain 0
  foreach inst [$block getInsts] {
    if {[is_link_stage $inst]} {
      incr plain
    }
  }
  judge [expr {$plain == $link_scan_count && $stages == $link_scan_count}] \
    "$link_scan_count link stages, every one on a chain through a slice ($plain found, $stages on chains)"

  # scan of the top's own flops
  set chained 0
  for {set chain $slice_chains} {$chain < $top_chain_count} {incr chain} {
    lassign [trace_chain [[$block findBTerm scan_in\[$chain\]] getNet]] flops end
    check_chain $chain $flops $end "port scan_out\[$chain\]" $sync_first_stage
    set clock [expr {$chain == $top_chain_count - 1 ? "hclk" : "clk"}]
    set foreign 0
    foreach flop $flops {
      if {[clock_source $flop] ne $clock} {
        incr foreign
      }
    }
    judge [expr {$foreign == 0}] "scan chain $chain holds $clock flops only ($foreign others)"
    incr chained [llength $flops]
  }
  set total [llength [scan_flops]]
  judge [expr {$chained == $total}] "every scan flop of the top is on a chain ($chained of $total)"
  check_scan_enable
}

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

if {$level eq "slice"} {
  read_db build/sfc_slice/5_gpl.odb
  check_slice
} else {
  read_db build/lovcen_sfc/5_gpl.odb
  check_top
}

puts "check_layout $level: $failures failed"
if {$failures > 0} {
  exit 1
}

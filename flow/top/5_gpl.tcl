# ------------------------------------------------------------------
# 5_gpl.tcl  Top global placement and scan stitch
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl
source flow/top/procs.tcl

read_db build/lovcen_sfc/4_scan.odb
read_corner_liberty slow
read_liberty build/sfc_slice/sfc_slice_slow.lib
read_constraints constraints/lovcen_sfc.func.sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Crossing wires
# ------------------------------------------------------------------

# The wires between the band channel buffers and the top channel keep
# their buffers through placement. They are the band buffers' nets that
# do not reach the slice.
set crossings 0
foreach inst [$block getInsts] {
  if {![string match band*_buf* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set to_slice 0
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq [[$block findInst u_slice0] getMaster]} {
        set to_slice 1
      }
    }
    if {!$to_slice} {
      $net setDoNotTouch 1
      incr crossings
    }
  }
}
puts "crossing wires kept: $crossings"

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Chains of the top's own flops
# ------------------------------------------------------------------

# The clk flops make chains 24 to 29, the hclk flops chain 30. The
# link stages of the chains through the slices are plain flops, so they
# stay off these chains.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set clk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port $inst] {
    clk     { lappend clk_flops $inst }
    hclk    { lappend hclk_flops $inst }
    default { error "[$inst getName] has no clock port" }
  }
}

set chain_ends {}
set chain 24
foreach members [chains_by_location $clk_flops 6 $band] {
  set members [move_off_chain_end $members $sync_first_stage]
  stitch_chain scan_chain$chain scan_in\[$chain\] scan_out\[$chain\] $members
  puts "scan chain $chain: [llength $members] flops"
  lappend chain_ends $chain [lindex $members 0] [lindex $members end]
  incr chain
}
set members [lindex [chains_by_location $hclk_flops 1 $band] 0]
set members [move_off_chain_end $members $sync_first_stage]
stitch_chain scan_chain$chain scan_in\[$chain\] scan_out\[$chain\] $members
puts "scan chain $chain: [llength $members] flops"
lappend chain_ends $chain [lindex $members 0] [lindex $members end]

# ------------------------------------------------------------------
# Ports of the top's own chains
# ------------------------------------------------------------------

# Both ends of every chain lie near the top edge, but only the stitch
# tells where. Each chain's ports move onto the top edge above its
# first and last flop, to the nearest M5 track that keeps two tracks
# clear of every other pin there. Left above the hub, the ports missed
# their 400 and 450 ps budgets by up to 220 ps.
set die [$block getDieArea]
set pin_layer [[[ord::get_db] getTech] findLayer $edge_pin_layer_v]
lassign [track_grid $edge_pin_layer_v] track_offset track_pitch
set track_offset [expr {round($track_offset * $dbu)}]
set track_pitch [expr {round($track_pitch * $dbu)}]
set pin_box [[$block findBTerm scan_in\[24\]] getBBox]
set pin_width [$pin_box dx]
set pin_depth [$pin_box dy]

# Spans on the edge that a new pin must stay clear of: other pins and
# the M5 straps that reach the edge
set taken {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer && [$box yMax] > [$die yMax] - $pin_depth} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set gap [expr {2 * $track_pitch - $pin_width}]

foreach {chain first last} $chain_ends {
  foreach {port flop} [list scan_in\[$chain\] $first scan_out\[$chain\] $last] {
    set x [lindex [$flop getLocation] 0]
    set track [expr {round(double($x - $track_offset) / $track_pitch)}]
    for {set step 0} {$step < 1000} {incr step} {
      set candidate [expr {$track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      set centre [expr {$track_offset + $candidate * $track_pitch}]
      set x1 [expr {$centre - $pin_width / 2 - $gap}]
      set x2 [expr {$centre + $pin_width / 2 + $gap}]
      set clear 1
      foreach span $taken {
        if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
    }
    lappend taken [list [expr {$centre - $pin_width / 2}] [expr {$centre + $pin_width / 2}]]
    place_pin -pin_name $port -layer $edge_pin_layer_v \
      -location [list [expr {$centre / double($dbu)}] [expr {([$die yMax] - $pin_depth / 2.0) / $dbu}]] \
      -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_depth / double($dbu)}]]
  }
}

# The chains follow the placement, so no second placement is run; one
# without timing undid the timing-driven placement's gains. Legal places
# let the checks and the tap rule judge real rows. The crossing
# buffers, fixed on their tracks so far, are legalized with the rest
# and fixed again, because later legalizations moved them up to 6 um
# off their tracks (run T19).
set crossing_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(band|link|cross)[0-9]+_buf} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lappend crossing_buffers $inst
  }
}
detailed_placement
foreach inst $crossing_buffers {
  $inst setPlacementStatus FIRM
}
check_placement

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_flow_rules

# ------------------------------------------------------------------
# Timing at global placement
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

stage_done build/lovcen_sfc/5_gpl.odb
write_def build/lovcen_sfc/5_gpl.def
write_verilog build/lovcen_sfc/5_gpl.v

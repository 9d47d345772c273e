# ------------------------------------------------------------------
# 5_gpl.tcl  Top global placement and scan stitch
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/top.tcl

read_db build/lovcen_sfc/4_scan.odb
read_corner_liberty slow
read_liberty build/sfc_slice/sfc_slice_slow.lib
read_constraints constraints/lovcen_sfc.func.sdc
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Chains through the slices
# ------------------------------------------------------------------

# Chains 3i to 3i + 2 run through slice i alone. The netlist joins
# these pins already; a missing join is made here, ahead of placement,
# which may buffer them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfc_slice"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> slice
  foreach local {0 1 2} {
    set chain [expr {3 * $slice + $local}]
    foreach {slice_pin port} [list scan_in\[$local\] scan_in\[$chain\] \
                                   scan_out\[$local\] scan_out\[$chain\]] {
      set port_net [[$block findBTerm $port] getNet]
      set iterm [$inst findITerm $slice_pin]
      if {[$iterm getNet] eq $port_net} {
        continue
      }
      if {[string match scan_out* $port]} {
        set port_net [release_scan_output $port]
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $port_net
    }
  }
}

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Chains of the top's own flops
# ------------------------------------------------------------------

# The clk flops make chains 24 to 29, the hclk flops chain 30.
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

set chain 24
foreach members [chains_by_location $clk_flops 6 $band] {
  set members [move_off_chain_end $members $sync_first_stage]
  stitch_chain scan_chain$chain scan_in\[$chain\] scan_out\[$chain\] $members
  puts "scan chain $chain: [llength $members] flops"
  incr chain
}
set members [lindex [chains_by_location $hclk_flops 1 $band] 0]
set members [move_off_chain_end $members $sync_first_stage]
stitch_chain scan_chain$chain scan_in\[$chain\] scan_out\[$chain\] $members
puts "scan chain $chain: [llength $members] flops"

# The chains follow the placement, so no second placement is run; one
# without timing undid the timing-driven placement's gains. Legal places
# let the checks and the tap rule judge real rows.
detailed_placement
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

# ------------------------------------------------------------------
# 3_pdn.tcl  Slice power grid, rails to M6 pins
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/slice.tcl

read_db build/sfc_slice/2_pins_macros.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

# M6 carries the supply pins that the top joins from M7.
define_pdn_grid -name slice_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid slice_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid slice_grid -layer M5 -width $m5_strap_width \
  -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid slice_grid -layer M6 -width $m6_strap_width \
  -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid slice_grid -layers {M1 M2}
add_pdn_connect -grid slice_grid -layers {M2 M5}
add_pdn_connect -grid slice_grid -layers {M5 M6}

# ------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------

# Denser M5 straps over each memory, so that even a 6 um bank meets
# both nets, joined to its M4 supply bars.
define_pdn_grid -name memory_grid -voltage_domains CORE -macro -default \
  -halo $memory_grid_halo
add_pdn_stripe -grid memory_grid -layer M5 -width $m5_strap_width \
  -spacing $m5_strap_spacing -pitch $memory_strap_pitch -offset $memory_strap_offset
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}

pdngen

# Rails and memory straps that reach the edge also come out as pins.
# The pins are made anew from the M6 straps alone, so that the top
# meets the slice on M6 only.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    set strap_boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend strap_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach strap [lsort -unique $strap_boxes] {
      lassign $strap layer x1 y1 x2 y2
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

stage_done build/sfc_slice/3_pdn.odb

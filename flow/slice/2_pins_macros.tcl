# ------------------------------------------------------------------
# 2_pins_macros.tcl  Slice memories, keep-outs, taps and pins
# ------------------------------------------------------------------
source flow/common.tcl
source flow/settings/slice.tcl

read_db build/sfc_slice/1_floorplan.odb
read_corner_liberty slow
read_constraints constraints/sfc_slice.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice_width  [expr {[$die dx] / double($dbu)}]
set slice_height [expr {[$die dy] / double($dbu)}]

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
               [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ------------------------------------------------------------------
# Index, value and row-pointer banks
# ------------------------------------------------------------------

# The index bank is mirrored so that its pins face the value bank's
# across the window channel. The row-pointer bank sits in the lower
# right corner with its pins toward the descriptor logic.
set big_banks [insts_of_master fakeram7_64x256]
set rowptr_banks [insts_of_master fakeram7_256x32]
if {[llength $big_banks] != 2 || [llength $rowptr_banks] != 1} {
  error "expected two 64x256 banks and one 256x32 bank"
}
set index_bank [lsearch -inline -glob $big_banks *index*]
set value_bank [lsearch -inline -glob $big_banks *value*]
if {$index_bank eq "" || $value_bank eq ""} {
  error "cannot tell the index bank from the value bank: $big_banks"
}
lassign [macro_size $index_bank] bank_width bank_height

place_macro -macro_name $index_bank -location {0 0} -orientation MY
place_macro -macro_name $value_bank \
  -location [list [expr {$bank_width + $window_channel}] 0] -orientation R0

set rowptr_bank [lindex $rowptr_banks 0]
lassign [macro_size $rowptr_bank] rowptr_width rowptr_height
place_macro -macro_name $rowptr_bank \
  -location [list [snap_down [expr {$slice_width - $rowptr_width}] 0.054] 0] \
  -orientation R0

# ------------------------------------------------------------------
# Dense banks
# ------------------------------------------------------------------

# Two stacked columns of eight hang from the top edge, pins facing
# the scatter and read logic between them.
set dense_banks [insts_of_master fakeregfile_32x46]
if {[llength $dense_banks] != 16} {
  error "expected 16 dense banks, found [llength $dense_banks]"
}
lassign [macro_size [lindex $dense_banks 0]] dense_width dense_height
set column_top [snap_down [expr {$slice_height - $dense_top_gap}] $macro_grid_y]
set right_x [snap_down [expr {$slice_width - $dense_width}] 0.054]
if {$column_top - 8 * $dense_height < $bank_height + $macro_keepout} {
  error "the dense columns reach down into the large banks' keep-out"
}

set index 0
foreach bank $dense_banks {
  set row [expr {$index % 8}]
  set y [expr {$column_top - ($row + 1) * $dense_height}]
  if {$index < 8} {
    place_macro -macro_name $bank -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name $bank -location [list $right_x $y] -orientation R0
  }
  incr index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Every slice pin is on the top edge, clear of the dense columns, in
# the span of its group. Without the spans the pin placer orders the
# pins by the netlist alone, so a new synthesis reorders the whole edge
# and the top's crossings and link boxes with it.
set placed_pins 0
foreach {group span buses} $pin_groups {
  set pin_names {}
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} bus
    if {[$bterm getSigType] eq "SIGNAL" && $bus in $buses} {
      lappend pin_names [$bterm getName]
    }
  }
  if {[llength $pin_names] == 0} {
    error "pin group $group matches no pin"
  }
  lassign $span begin end
  set_io_pin_constraint -pin_names $pin_names -region top:$begin-$end
  incr placed_pins [llength $pin_names]
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
}
if {$placed_pins != $signal_pins} {
  error "pin groups hold $placed_pins pins of $signal_pins"
}

# The M5 straps of the grid run up to the top edge, so the stretch under
# each pair and its via stack to the top rail is closed to pins.
set strap_pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set excluded {}
for {set x $m5_strap_offset} {$x < $slice_width} {set x [expr {$x + $m5_strap_pitch}]} {
  set begin [expr {max(0.0, $x - $strap_pin_clearance)}]
  set end [expr {min($slice_width, $x + $strap_pair_width + $strap_pin_clearance)}]
  lappend excluded -exclude [format "top:%.3f-%.3f" $begin $end]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 \
  -min_distance_in_tracks {*}$excluded

stage_done build/sfc_slice/2_pins_macros.odb

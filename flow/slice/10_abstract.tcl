# ------------------------------------------------------------------
# 10_abstract.tcl  Slice abstract LEF for the top
# ------------------------------------------------------------------
source flow/common.tcl

set source_odb build/sfc_slice/8_route.odb
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_odb $::env(ABSTRACT_SOURCE)
}
read_db $source_odb

# Every layer that the slice uses is closed over the whole outline, so
# the abstract does not change with the placement inside.
set lef_file build/sfc_slice/sfc_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# ------------------------------------------------------------------
# Obstructions at the outline
# ------------------------------------------------------------------

# The closed layers are written over the box of all shapes, which
# reaches 23 nm past the top and bottom edges where the VSS rails and
# the ends of the M5 straps stand. Over the top edge that band covered
# the outer ends of the signal pins, so the top's router could only
# reach them through the slice's M5 and M6 and left shorts at every
# pin (run T13). Each closed layer is cut back to the outline, and the
# supply shapes that do stand outside it are obstructed on their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set box [$block getBBox]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
set bbox_values [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
set die_rect  "RECT  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"

# Parts of supply shapes outside the outline, by layer. A via's box
# counts on each layer that it joins.
set tech [[ord::get_db] getTech]
proc outside_parts {x1 y1 x2 y2} {
  global die
  set parts {}
  if {$y2 > [$die yMax]} { lappend parts [list $x1 [expr {max($y1, [$die yMax])}] $x2 $y2] }
  if {$y1 < [$die yMin]} { lappend parts [list $x1 $y1 $x2 [expr {min($y2, [$die yMin])}]] }
  if {$x2 > [$die xMax]} { lappend parts [list [expr {max($x1, [$die xMax])}] $y1 $x2 $y2] }
  if {$x1 < [$die xMin]} { lappend parts [list $x1 $y1 [expr {min($x2, [$die xMin])}] $y2] }
  return $parts
}
array set stubs {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set parts [outside_parts [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$parts eq ""} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers {}
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
          }
        }
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer [lsort -unique $layers] {
        foreach part $parts {
          lappend stubs($layer) "RECT  [um [lindex $part 0]] [um [lindex $part 1]] [um [lindex $part 2]] [um [lindex $part 3]] ;"
        }
      }
    }
  }
}

set in [open $lef_file]
set lines [split [read $in] \n]
close $in
set out_lines {}
set in_obs 0
set layer ""
set cut 0
foreach line $lines {
  set text [string trim $line]
  if {$text eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $text eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
  } elseif {$in_obs && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $text -> x1 y1 x2 y2] &&
            [lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}] eq $bbox_values} {
    lappend out_lines "     $die_rect"
    if {[info exists stubs($layer)]} {
      foreach rect [lsort -unique $stubs($layer)] {
        lappend out_lines "     $rect"
      }
    }
    incr cut
    continue
  }
  lappend out_lines $line
}
if {$cut == 0} {
  error "no closed layer in $lef_file has the box of all shapes, $bbox_values"
}
set out [open $lef_file w]
puts -nonewline $out [join $out_lines \n]
close $out
puts "abstract: $cut closed layers cut back to the outline"
foreach layer [lsort [array names stubs]] {
  puts "abstract: [llength [lsort -unique $stubs($layer)]] supply stubs outside the outline on $layer"
}

# ------------------------------------------------------------------
# flat_timing.tcl  Top with its eight slices timed flat
# ------------------------------------------------------------------
source flow/common.tcl

set start_time [clock seconds]

set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set report_dir  $::env(FLAT_REPORTS)
set corner_name $corner_tag($corner)
set tag         ${corner_name}_$mode

file mkdir $report_dir

# Stops the session with one fail line that names the cause
proc stop {reason} {
  global tag
  puts "fail flat_timing_$tag $reason"
  exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef    $::env(FLAT_SLICE_SPEF)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set sdc_files     [list constraints/lovcen_sfc.$mode.sdc]
if {[info exists ::env(FLAT_SDC_OVERLAY)] && $::env(FLAT_SDC_OVERLAY) ne ""} {
  lappend sdc_files $::env(FLAT_SDC_OVERLAY)
}

foreach file [concat $slice_netlist $slice_spef $top_netlist $top_spef $sdc_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# Each SPEF may carry a note of how it was made. Top parasitics that
# were only estimated from the placement come with no clock tree, so
# the clocks then stay ideal, as in the flow's own placement timing.
proc parasitics_source {spef} {
  set note_file [file rootname $spef].source
  if {![file isfile $note_file]} {
    return "read from $spef"
  }
  set in [open $note_file r]
  set note [string trim [read $in]]
  close $in
  return $note
}
set slice_source [parasitics_source $slice_spef]
set top_source   [parasitics_source $top_spef]
set top_routed   [expr {![string match estimated* $top_source]}]
set clean        1
foreach source [list $slice_source $top_source] {
  if {![regexp {^(extracted|read) } $source]} {
    set clean 0
  }
}

puts "flat timing $tag"
puts "slice netlist      $slice_netlist"
puts "slice parasitics   $slice_source"
puts "top netlist        $top_netlist"
puts "top parasitics     $top_source"
puts "constraints        $sdc_files"

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

# The slice is linked from its own netlist, so its abstract LEF and
# Liberty view are never read.
read_kit_lefs
read_corner_liberty $corner

read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier lovcen_sfc

set slice_count 8
for {set index 0} {$index < $slice_count} {incr index} {
  set slice [get_cells -quiet u_slice$index]
  # The linker gives every copy after the first a module of its own
  if {[llength $slice] != 1 || ![string match sfc_slice* [get_property $slice ref_name]]} {
    stop "u_slice$index is not an sfc_slice instance"
  }
  if {[llength [get_cells -quiet u_slice$index/*]] == 0} {
    stop "u_slice$index is empty after linking"
  }
}

# Every cell that carries a signal needs a timing model. Only the
# kit's fill, decap and tap cells may go without one.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[info exists checked([$master getName])]} {
    continue
  }
  set checked([$master getName]) 1
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    lappend missing [$master getName]
  }
}
if {[llength $missing] > 0} {
  stop "cells without a timing model: [lrange $missing 0 9]"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Each slice placement takes the same slice parasitics under its own
# instance name.
utl::teeStringBegin
read_spef $top_spef
for {set index 0} {$index < $slice_count} {incr index} {
  read_spef -path u_slice$index $slice_spef
}
set spef_log [utl::teeStringEnd]
set spef_warnings [regexp -all -inline -line {^\[WARNING.*$} $spef_log]
if {[llength $spef_warnings] > 0} {
  stop "parasitics read with [llength $spef_warnings] warnings: [lindex $spef_warnings 0]"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets follow the mean clock arrival once a tree exists.
set ::clock_tree_built $top_routed
foreach sdc_file $sdc_files {
  read_constraints $sdc_file
}
if {$top_routed} {
  set_propagated_clock [all_clocks]
}

# The slice's own constraints stay unread, because its ports are
# inside the flat design. Its memories take the same derates as in
# those constraints.
# -- memory derate, written by scripts/memory_derate.py; do not edit --
# The memories have a typical view only. Their delays and timing
# checks take the largest SS / TT and the smallest FF / TT ratio of
# the kit's own cells below, over every entry of their cell_rise and
# cell_fall tables in the RVT libraries, rounded outwards to the
# hundredth: a register's clock to output and an output buffer, the
# two stages of a memory's clock-to-output path.
#   cells:   BUFx2_ASAP7_75t_R, DFFHQNx1_ASAP7_75t_R
#   SS / TT: 1.242 to 1.600 over 196 entries
#   FF / TT: 0.670 to 0.770 over 196 entries
#   from:    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122, asap7sc7p5t_INVBUF_RVT_TT_nldm_220122, asap7sc7p5t_INVBUF_RVT_FF_nldm_220122, asap7sc7p5t_SEQ_RVT_SS_nldm_220123, asap7sc7p5t_SEQ_RVT_TT_nldm_220123, asap7sc7p5t_SEQ_RVT_FF_nldm_220123
# One value each way stands in every corner, so the slow ratio also
# lengthens late paths at TT and FF and the fast ratio shortens early
# paths at SS and TT, which only adds margin there. The setup and
# hold times take the slow ratio both ways, the larger requirement.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -late 1.60 -cell_delay $memories
set_timing_derate -early 0.66 -cell_delay $memories
set_timing_derate -late 1.60 -cell_check $memories
set_timing_derate -early 1.60 -cell_check $memories
# -- end of memory derate --

# ------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------

# Drivers without parasitics are sorted into those that drive nothing
# (spare memory bits, adder outputs left open, unused inputs), tie
# cells, whose constant no wire can delay, and the rest, which would
# be timed as if their wires were free.
proc driven_pins {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    return -1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    return 0
  }
  set count [llength [get_pins -quiet -of_objects $net]]
  incr count [llength [get_ports -quiet -of_objects $net]]
  return [expr {$count - 1}]
}

with_output_to_variable annotation_log {
  report_parasitic_annotation -report_unannotated
}
set annotation_file $report_dir/annotation_$tag.txt

if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial]} {
  stop "parasitic annotation report not understood"
}

set open_drivers 0
set tie_drivers 0
set bare_drivers {}
foreach line [split $annotation_log \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set loads [driven_pins $name]
  if {$loads < 0} {
    stop "unannotated driver $name not found in the design"
  }
  set pin [get_pins -quiet $name]
  if {$loads == 0} {
    incr open_drivers
  } elseif {[llength $pin] == 1 && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr tie_drivers
  } else {
    lappend bare_drivers $name
  }
}

set out [open $annotation_file w]
puts $out "unannotated drivers        $unannotated"
puts $out "partly annotated drivers   $partial"
puts $out "  driving nothing          $open_drivers"
puts $out "  tie cells                $tie_drivers"
puts $out "  with loads               [llength $bare_drivers]"
puts $out ""
puts $out $annotation_log
close $out

# A few bare drivers may be allowed by the caller, none by default
set max_bare 0
if {[info exists ::env(FLAT_MAX_BARE_DRIVERS)]} {
  set max_bare $::env(FLAT_MAX_BARE_DRIVERS)
}
set bare_count [expr {[llength $bare_drivers] + $partial}]
puts "parasitics: $unannotated drivers without, $partial in part, $open_drivers of them drive nothing, $tie_drivers are tie cells"
if {$bare_count > $max_bare} {
  stop "$bare_count loaded drivers lack parasitics (limit $max_bare), first [lrange $bare_drivers 0 4]"
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Worst slack over every path group, or empty where nothing is timed
proc worst_slack {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "none"
  }
  return [format %.1f $slack]
}

# A wildcard in the instance part would also match cells inside the
# slices, so the ports are gathered one slice at a time.
set boundary {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend boundary {*}[get_pins u_slice$index/*]
}
set summary {}
set crossing_paths {}

foreach {check side} {setup max hold min} {
  set worst [worst_slack $side]
  set crossing [worst_slack $side -through $boundary]
  with_output_to_variable tns_text {
    report_tns -$side -digits 1
  }
  if {$worst eq "" || ![regexp {(-?[0-9.]+)\s*$} [string trim $tns_text] -> tns]} {
    stop "no $check paths timed"
  }
  if {$crossing eq ""} {
    stop "no $check path crosses a slice port"
  }
  set violations [sta::endpoint_violation_count $side]
  lappend summary $check $worst $tns $violations $crossing

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/${check}_$tag.txt
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -through $boundary -fields {slew cap fanout} -digits 1 > $report_dir/${check}_crossing_$tag.txt

  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -through $boundary \
                      -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  lappend crossing_paths $check [lrange [lsort -real -index 0 $rows] 0 4]
}

# Worst paths through each slice's ports, and of all paths that end
# inside it, because the top's clock reaches each placement at a
# different time
set slice_rows {}
for {set index 0} {$index < $slice_count} {incr index} {
  set ports [get_pins u_slice$index/*]
  set inside [get_cells u_slice$index/*]
  lappend slice_rows u_slice$index \
    [worst_slack max -through $ports] [worst_slack min -through $ports] \
    [worst_slack max -to $inside] [worst_slack min -to $inside]
}

with_output_to_variable skew_text {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
}
set out [open $report_dir/clocks_$tag.txt w]
puts $out $skew_text
close $out

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set estimate ""
if {!$top_routed} {
  set estimate " (estimate: top parasitics from placement, ideal clocks)"
} elseif {!$clean} {
  set estimate " (estimate: parasitics not from a clean extraction)"
}

puts ""
puts [format "%-8s %10s %12s %10s %14s" check "WNS ps" "TNS ps" endpoints "crossing ps"]
foreach {check worst tns violations crossing} $summary {
  puts [format "%-8s %10s %12s %10d %14s" $check [slack_text $worst] $tns $violations [slack_text $crossing]]
}

puts ""
puts [format "%-9s %13s %13s %13s %13s" slice "ports setup" "ports hold" "inside setup" "inside hold"]
foreach {name ports_setup ports_hold inside_setup inside_hold} $slice_rows {
  puts [format "%-9s %13s %13s %13s %13s" $name [slack_text $ports_setup] [slack_text $ports_hold] \
    [slack_text $inside_setup] [slack_text $inside_hold]]
}

foreach {check rows} $crossing_paths {
  puts ""
  puts "worst $check paths across a slice port"
  foreach row $rows {
    lassign $row slack from to
    puts [format "  %8.1f  %s -> %s" $slack $from $to]
  }
}

set run_time [expr {[clock seconds] - $start_time}]
set peak_memory unknown
catch {
  set status [open /proc/self/status r]
  regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak_kb
  close $status
  set peak_memory "[expr {$peak_kb / 1024}] MB"
}
puts ""
puts "run time $run_time s, peak memory $peak_memory"

set failed 0
foreach {check worst tns violations crossing} $summary {
  set verdict [expr {$worst >= 0 ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    set failed 1
  }
  puts "$verdict flat_timing_${tag}_$check [format %.1f $worst]$estimate"
}
if {$failed} {
  exit 1
}

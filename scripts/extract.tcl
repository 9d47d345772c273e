# ------------------------------------------------------------------
# extract.tcl  Parasitics of one placed or routed level
# ------------------------------------------------------------------
source flow/common.tcl

set source_odb $::env(EXTRACT_SOURCE)
set spef_file  $::env(EXTRACT_SPEF)
set note_file  [file rootname $spef_file].source

file delete -force $spef_file $note_file
file mkdir [file dirname $spef_file]

# A routed DEF is read as sign-off reads the layout, with the kit's
# LEFs and those of the blocks that it places.
if {[file extension $source_odb] eq ".def"} {
  read_kit_lefs
  if {[info exists ::env(EXTRACT_LEFS)]} {
    foreach lef $::env(EXTRACT_LEFS) {
      read_lef $lef
    }
  }
  read_def $source_odb
} else {
  read_db $source_odb
}
read_corner_liberty slow
set_kit_rc

# The technology LEF has no via resistance, so the cuts take the values
# of the kit's RC settings (kOhm there, ohms here).
set rc_file [open $kit_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  }
}
close $rc_file

# ------------------------------------------------------------------
# Routed or placed
# ------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ASAP7 has one set of extraction rules, so the same file serves the
# slow and the fast corner. Shorts or opens in the routing stop the
# extraction, and the level then has no parasitics for flat timing.
if {$routed} {
  define_process_corner -ext_model_index 0 rules
  if {[catch {extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules} message]} {
    puts "fail flat_timing_parasitics $source_odb could not be extracted: $message"
    exit 1
  }
  write_spef $spef_file
  set note "extracted from the routed $source_odb with the kit's rcx_patterns.rules"
} else {
  estimate_parasitics -placement -spef_file $spef_file
  set note "estimated from the placement of $source_odb (no routing)"
}

if {![file exists $spef_file] || [file size $spef_file] == 0} {
  error "no parasitics written for $source_odb"
}
set out [open $note_file w]
puts $out $note
close $out
puts "parasitics $note"

# ------------------------------------------------------------------
# synth.tcl  gatesyn script for one level, ASAP7 slow corner
# ------------------------------------------------------------------
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set rtl [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)
file mkdir $out/reports

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# The first library sets the units, so a cell library (ps, fF) comes
# ahead of the memories (ns, pF).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach memory {fakeram7_256x32 fakeram7_64x256 fakeregfile_32x46} {
  read_liberty $lib_dir/$memory.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeram7_64x256 fakeregfile_32x46} {
  read_lef -library $platform/lef/$memory.lef
}

# ------------------------------------------------------------------
# Cells kept out
# ------------------------------------------------------------------
# Every flop must have a scan twin with the same output, because the
# layout swaps each DFFHQN for an SDFH. DFFHQx4 and DFFLQx4 have Q only,
# the negative-edge and latch cells have no use here, and the scan and
# larger clock gate cells are placed by the layout alone.
# DFFASRHQNx1 stays usable, though no register of the RTL has an
# asynchronous clear.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN*
  DHL* DLL*
  SDFH* SDFL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
# Registers keep their names, polarity and count so that the sign-off
# comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options {}
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# The clock gate wrappers' cells stay, even where their enable is constant.
set wrapper_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $wrapper_gates] > 0} {
  set_dont_touch $wrapper_gates
}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# Enables of 16 bits or more get an ICGx1 of their own. Its test enable
# is tied low here, and the layout joins it to scan_en with the scan flops.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

synthesize -stages $out/hints
write_hints $out/hints

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 10 -digits 1 > $out/reports/paths_setup.txt
report_checks -path_delay min -path_count 5 -digits 1 > $out/reports/paths_hold.txt
report_worst_slack -max -digits 1 > $out/reports/worst_slack.txt
report_tns -digits 1 > $out/reports/tns.txt
report_check_types -max_slew -max_capacitance -violators > $out/reports/design_rules.txt
report_cell_usage > $out/reports/cells.txt

write_netlist $out/synth.v

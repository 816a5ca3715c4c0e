set level $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AT SS
foreach lib [lsort [glob $::env(LIBERTY_DIR)/asap7sc7p5t_*_SS_*.lib]] {
  read_liberty $lib
}
foreach macro {fakeram7_64x28 fakeregfile_32x46 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $::env(BLOCK_VIEWS) {
  read_liberty $view
}

# NETLIST AND CONSTRAINTS
read_verilog $out/synth.v
link_design $level
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc flow/$level.sdc

# REPORTS
set report $out/synth_timing_$::env(MODE).txt
check_setup -verbose > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

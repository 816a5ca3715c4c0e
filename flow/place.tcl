set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl

# TIMING SETUP
if {$stage eq "global"} {
  read_db $out_dir/2_floorplan.odb
} else {
  read_db $out_dir/3_2_scan.odb
}
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_warnings [sta::redirect_string_end]
puts -nonewline $sdc_warnings
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Repairs stay off SLVT so that synthesis alone spends the SLVT share.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# GLOBAL PLACEMENT
if {$stage eq "global"} {
  global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
  global_connect
  write_db $out_dir/3_1_gpl.odb
  exit
}

# CHECKS FOR CI
# The scan ports are stitched by now, so every endpoint must have a constraint, and
# every object that the SDC names must exist.
if {$stage eq "check"} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_problems [sta::redirect_string_end]
  puts -nonewline $setup_problems
  report_worst_slack -max -digits 1
  report_tns -digits 1
  set failures {}
  if {[string trim $sdc_warnings] ne ""} {
    lappend failures "the SDC names objects that do not exist"
  }
  if {[string trim $setup_problems] ne ""} {
    lappend failures "check_setup found problems"
  }
  if {[llength $failures] > 0} {
    error [join $failures "; "]
  }
  exit
}

# REPAIR AND LEGALIZATION
# The SDC holds scan_en by case analysis, and repair leaves a constant net alone, so the
# case is lifted while the scan enable tree is buffered. The flow times func mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# Ports carry no slew limit, so a wire to an edge pin is repaired only behind a port buffer.
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
# Setup in func mode, with margin for the clock tree and routing; the area stays
# within what the floorplan check allows.
repair_timing -setup -setup_margin 20 -max_utilization [expr {100 * $utilization_placed_max}]
global_connect
detailed_placement

# Legalization moves buffers out of areas without rows, such as the narrow channel
# beside the west edge, so the wires they drove are repaired once more from legal places.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -max_utilization [expr {100 * $utilization_placed_max}]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
if {$level ne "tps_top"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/3_place.lef
}

# CONGESTION ESTIMATE
# A global route on the placed database, for its overflow only. Nothing is written after it.
set congestion_report $out_dir/3_congestion.rpt
file delete -force $congestion_report
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $congestion_report

set regions 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set regions [regexp -all {violation type} [read $report]]
  close $report
}
puts "Congested regions: $regions"

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl

read_db $out_dir/[dict get {global 4_cts detail 5_1_grt fill 5_2_route} $stage].odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# GLOBAL ROUTE
if {$stage eq "global"} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -congestion_iterations 30 \
    -congestion_report_file $out_dir/5_1_congestion.rpt -verbose

  # Setup and hold are repaired once more on the routed estimate, with scan_en
  # free so that shift paths keep their hold repair.
  estimate_parasitics -global_routing
  foreach corner $corners {
    puts "Corner $corner before repair"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  unset_case_analysis [get_ports scan_en]
  repair_design
  repair_timing -setup -setup_margin 5 -max_utilization [expr {100 * $utilization_placed_max}]
  repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $utilization_placed_max}] \
    -max_buffer_percent 30
  set_case_analysis 0 [get_ports scan_en]
  global_connect
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  foreach corner $corners {
    puts "Corner $corner after repair"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -digits 1
  report_design_area
  write_db $out_dir/5_1_grt.odb
  exit
}

# DETAILED ROUTE
if {$stage eq "detail"} {
  detailed_route -output_drc $out_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
  write_db $out_dir/5_2_route.odb
  exit
}

# FILL
# Rows take the filler of their own threshold flavour, since the implant layers
# differ between R, L and SL cells.
set fillers {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $out_dir/5_route.odb

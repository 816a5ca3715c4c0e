set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl

read_db $out_dir/[dict get {global 4_cts detail 5_1_touch fill 5_4_touch} $stage].odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The partitions' timing views give their input pins no slew limit (see cts.tcl).
if {[info exists block_input_max_slew]} {
  set_max_transition $block_input_max_slew [current_design]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set clock_min_layer [expr {[info exists clock_min_routing_layer] ? $clock_min_routing_layer : $min_routing_layer}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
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
  # An output port that carries a constant has its buffer wherever the placer
  # left it, since no timing path pulls it there (ahb_hresp had 436 um of wire at
  # the top). The buffer is moved beside its port, with its tie cell if the tie
  # feeds nothing else, and their nets are routed again.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved {}
  global_route -start_incremental
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set buffer [[$net getFirstOutput] getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set tie [[[$input getNet] getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    set cells [list $buffer]
    if {[llength [[$input getNet] getITerms]] == 2} {
      lappend cells $tie
    }
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    lappend moved [$bterm getName]
  }
  if {[llength $moved]} {
    puts "Constant outputs with their buffers moved beside them: $moved"
    detailed_placement
    check_placement -verbose
  }
  global_route -end_incremental

  # Block pins are 18 nm wide on M3, narrower than the clock rule's wires, so
  # the router finds no access point for a clock net that reaches one under the
  # rule (DRT-0073 at the partitions' clk pins). Such nets route at default width.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        puts "Default rule on [$net getName], which reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  # The iteration cap only guards against a run that does not converge. A run
  # that reaches it with markers left fails, and its database is kept under
  # another name. A DRC report is written after every iteration.
  set end_iter [expr {[info exists droute_end_iter] ? $droute_end_iter : 64}]
  detailed_route -output_drc $out_dir/5_2_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $end_iter -verbose 1
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    write_db $out_dir/5_2_route_unfinished.odb
    puts "ERROR: $markers router markers left after iteration cap $end_iter"
    exit 1
  }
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

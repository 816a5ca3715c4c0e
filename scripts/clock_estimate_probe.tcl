# Clock estimate probe: times a level's clock-tree database (4_cts.odb) on the
# flow's placement estimate and again after a global route, and prints clock
# skew, the worst hold endpoints at SS and FF, the full clock path into one
# endpoint and the length of the clock nets' route guides by layer. It shows how
# far the tree's estimate (clock wires at M5 RC, Steiner lengths) moves once the
# clock nets have routes, which is what hold repair at global route then makes up.
#
#   LEVEL=tps_top OUT_DIR=build/tps_top CORNERS="slow fast" SDC=flow/tps_top.sdc \
#   BLOCK_LEFS=... BLOCK_LIBS=... PROBE_ENDPOINT='pin' [CLOCK_LAYERS=M4-M7] \
#   openroad -exit scripts/clock_estimate_probe.tcl
# Diagnostic only: it writes no database.
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists block_input_max_slew]} {
  set_max_transition $block_input_max_slew [current_design]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "$min_routing_layer-$max_routing_layer"}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
proc report_state {label} {
  puts "==== $label"
  report_clock_skew -scenes fast
  foreach corner $::corners {
    puts "-- $label $corner hold"
    report_checks -path_delay min -scenes $corner -group_path_count 12 -format end
  }
  if {[info exists ::env(PROBE_ENDPOINT)]} {
    puts "-- $label fast path into $::env(PROBE_ENDPOINT)"
    report_checks -path_delay min -scenes fast -to [get_pins $::env(PROBE_ENDPOINT)] \
      -format full_clock_expanded -digits 1
  }
  report_tns -digits 1
  puts "-- $label worst hold"
  report_worst_slack -min -digits 1
}
estimate_parasitics -placement
report_state placement
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_state groute
set block [ord::get_db_block]
array set length {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set d [expr {([$box xMax] - [$box xMin]) + ([$box yMax] - [$box yMin])}]
    if {![info exists length($layer)]} {
      set length($layer) 0
    }
    set length($layer) [expr {$length($layer) + $d}]
  }
}
foreach layer [lsort [array names length]] {
  puts [format "clock guides %s %.0f um" $layer [expr {$length($layer) / 1000.0}]]
}

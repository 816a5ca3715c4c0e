# Estimate hold probe: writes the worst hold slack at FF of every endpoint of a
# top database, timed either on the global-route estimate (made again here as
# in flow/touch_eco.tcl) or on a SPEF, so that the estimate before detailed
# routing can be set against the extraction after it, endpoint by endpoint.
#
#   ODB=build/topU/5_1_touch.odb OUT=build/probe/est CORNERS="slow typical fast" \
#   [SPEF=build/topU/final.spef] [DATA_NET_DERATES="0.6 0.4"] [ESTIMATE_SPEF=file] \
#   openroad -no_init -exit scripts/estimate_hold_probe.tcl
#
# Without SPEF the nets are routed globally and estimated; ESTIMATE_SPEF writes
# that estimate out. OUT.txt gets the slacks with the SDC's derates, and
# OUT_<derate>.txt for each early data-wire derate of DATA_NET_DERATES (clock
# wires keep the SDC's derate), as the touch-up stage's hold repair uses it.
# The SDC is read before the parasitics, so the port reference register is the
# one nearest the mean arrival without wires, the same register in every run
# on the same netlist; slacks of port paths compare between runs, but differ
# from sign-off, which chooses the register on the extracted clock tree.
# Diagnostic only: it writes no database.
set level tps_top
set block_lefs {build/tps_bank/tps_bank.lef build/tps_seq/tps_seq.lef}
set block_libs {build/tps_bank/tps_bank_slow.lib build/tps_seq/tps_seq_slow.lib}
source flow/platform.tcl
source flow/settings/$level.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc flow/tps_top.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -congestion_iterations 30
  if {[info exists ::env(ESTIMATE_SPEF)]} {
    estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
}
puts "Port reference registers: [array names ::clock_arrival::chosen]"

proc write_slacks {file} {
  sta::redirect_file_begin $file
  report_checks -path_delay min -scenes fast -group_path_count 200000 -endpoint_path_count 1 -format end -digits 2
  sta::redirect_file_end
}
write_slacks $::env(OUT).txt
set derates [expr {[info exists ::env(DATA_NET_DERATES)] ? $::env(DATA_NET_DERATES) : {}}]
foreach derate $derates {
  set_timing_derate -early -data -net_delay $derate
  write_slacks $::env(OUT)_$derate.txt
}
puts "Estimate hold probe: wrote $::env(OUT).txt and [llength $derates] derated variants"

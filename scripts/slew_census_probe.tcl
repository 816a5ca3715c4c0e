# DIAGNOSTIC PROBE: DATA PINS NEAR THE SLEW LIMIT ON THE ROUTED TOP
# Reads the top's final database and its extracted SPEF (build/tps_top), sets
# a lower max transition on the whole design (SLEW_PROBE_PS, 250 ps unless
# set) and lists every cell input over it at the slow corner, with the pin
# that drives its net, marking those driven by a partition's output. Ends
# with the count. Not a flow stage; it judges nothing.
#   openroad -no_init -exit scripts/slew_census_probe.tcl
set level tps_top
set block_lefs {build/tps_bank/tps_bank.lef build/tps_seq/tps_seq.lef}
set block_libs {build/tps_bank/tps_bank_slow.lib build/tps_seq/tps_seq_slow.lib}
source flow/platform.tcl
source flow/settings/tps_top.tcl
foreach file {build/tps_top/final.odb build/tps_top/final.spef} {
  if {![file exists $file]} {
    error "slew census: $file is missing"
  }
}
read_db build/tps_top/final.odb
set ::clock_tree_built 1
read_sdc flow/tps_top.sdc
read_spef build/tps_top/final.spef
set threshold [expr {[info exists ::env(SLEW_PROBE_PS)] ? $::env(SLEW_PROBE_PS) : 250}]
set_max_transition $threshold [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set count 0
set from_partition 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  incr count
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_name [expr {[llength $driver] ? [get_full_name $driver] : "a port"}]
  if {[string match u_bank*/* $driver_name] || [string match u_seq/* $driver_name]} {
    incr from_partition
    puts "partition-driven $name $slew ps from $driver_name"
  } else {
    puts "top-driven $name $slew ps from $driver_name"
  }
}
puts "cell inputs over $threshold ps at SS: $count, of them driven by a partition's output: $from_partition"

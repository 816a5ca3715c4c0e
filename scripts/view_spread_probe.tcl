# Probe: how far a partition's timing view sits from its own earliest paths.
#
# write_timing_model writes one delay table per arc, and the top reads that
# table for setup and hold alike. This probe reads a routed partition at one
# corner (CORNERS), without derates, as the view stage does, and writes for
# each output port its latest and its earliest data arrival (ps) from the clock
# port, then the spread between them by median, 90th percentile and maximum.
# It also writes the view twice, with the SDC's derates and without them, so
# that a reader can compare the tables.
#
# Inputs: LEVEL, CORNERS (one corner), BUILD_DIR (holding LEVEL/final.odb and
# LEVEL/final.spef), OUT (a folder). Run it with
#   LEVEL=tps_bank CORNERS=fast BUILD_DIR=build OUT=build/probe_view \
#   openroad -no_init -threads 1 -exit scripts/view_spread_probe.tcl
set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)/$level
set out $::env(OUT)
set block_lefs {}
set block_libs {}
source flow/platform.tcl
source flow/settings/$level.tcl
if {[llength $corners] != 1} {
  error "view_spread_probe: CORNERS must name one corner, not '$corners'"
}
set corner [lindex $corners 0]
read_db $out_dir/final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc flow/$level.sdc
read_spef $out_dir/final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_${corner}_derated -cell_name $level $out/${level}_${corner}_derated.lib
unset_timing_derate
write_timing_model -library_name ${level}_${corner}_plain -cell_name $level $out/${level}_${corner}_plain.lib

set fh [open $out/spread_${level}_${corner}.tsv w]
puts $fh "port\tmax_ps\tmin_ps\tspread_ps"
set spreads {}
set worst {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set arrival {}
  foreach md {max min} {
    set pe [find_timing_paths -to $port -path_delay $md]
    if {[llength $pe] == 0} {
      error "view_spread_probe: no $md path to $name"
    }
    lappend arrival [expr {1e12 * [[lindex $pe 0] data_arrival_time]}]
  }
  lassign $arrival late early
  set spread [expr {$late - $early}]
  lappend spreads $spread
  if {$worst eq {} || $spread > [lindex $worst 1]} {
    set worst [list $name $spread $late $early]
  }
  puts $fh [format "%s\t%.2f\t%.2f\t%.2f" $name $late $early $spread]
}
close $fh
set spreads [lsort -real $spreads]
set n [llength $spreads]
puts [format "view spread %s %s: %d output ports, median %.1f ps, p90 %.1f ps, max %.1f ps at %s (latest %.1f, earliest %.1f ps)" \
  $level $corner $n [lindex $spreads [expr {$n / 2}]] [lindex $spreads [expr {int(0.9 * $n)}]] \
  [lindex $worst 1] [lindex $worst 0] [lindex $worst 2] [lindex $worst 3]]
exit

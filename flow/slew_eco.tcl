set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl

# SLEW ECO ON THE ROUTED DATABASE
# Slew is judged on extracted wiring, which the flow's estimates undercount on
# long nets. Clock leaves whose pins exceed the clock slew target at TT get a
# stronger driver of the same family, data nets over the SS limit are buffered
# by repair_design, hold is repaired to the level's margin, and only the nets
# whose pins changed are routed again.
read_db $out_dir/5_2_route.odb
if {![info exists slew_eco] || !$slew_eco} {
  puts "Slew ECO: not enabled for $level"
  if {$::env(STAGE) ne "extract"} {
    write_db $out_dir/5_3_slew.odb
  }
  exit
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set clock_min_layer [expr {[info exists clock_min_routing_layer] ? $clock_min_routing_layer : $min_routing_layer}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Extraction changes the database's wiring, which the router then cannot use,
# so the parasitics come from a session of their own.
define_process_corner -ext_model_index 0 X
if {$::env(STAGE) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_3_slew_before.spef
  exit
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_3_slew_before.spef
}

proc report_state {label} {
  foreach corner $::corners {
    puts "$label: corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
}

# Worst slew at the clock pins of registers and macros on each clock net, at one corner.
proc slew_at {pin scene} {
  array set keys [list -scenes $scene]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# Worst clock-pin slew under each clock driver, keyed by the driving instance.
proc clock_leaf_slews {scene} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [slew_at $pin $scene]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
    if {$inst eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
      dict set leaves $name $slew
    }
  }
  return $leaves
}

report_state "Before slew ECO"
report_check_types -max_slew -violators -scenes slow

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# CLOCK LEAVES
# The target keeps 5 ps below the 60 ps limit at TT. A driver below BUFx12 moves
# one step up its family, which changes its leaf's arrival by a few ps only.
# From BUFx12 up, a larger driver loads the stage above it: a bank leaf of 11
# sinks over 28 x 26 um read 67.5 ps as a BUFx12 and 75.1 ps as a BUFx16f. Such
# a leaf is split instead: a copy of its driver, fed from the same net, takes
# the half of the sinks on the far side of the leaf's longer axis. Split, a
# BUFx8 leaf that also drove the FIFO macro's clock pins read 81.3 ps, against
# under 55 ps as a BUFx12.
set clock_slew_target [expr {[info exists eco_clock_slew_target] ? $eco_clock_slew_target : 55.0}]
set ladder {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set split_sinks 6
set split_from [lsearch $ladder BUFx12_ASAP7_75t_SL]
set resized {}
set eco_nets {}
dict for {name slew} [clock_leaf_slews typical] {
  if {$slew <= $clock_slew_target} {
    continue
  }
  set driver [$block findInst $name]
  set master [$driver getMaster]
  set net [[$driver findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }

  if {[llength $sinks] >= $split_sinks && [lsearch $ladder [$master getName]] >= $split_from} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set low_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]]] / [llength $low]}]
    set high_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]]] / [llength $high]}]
    set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
    set copy_name ${name}_split
    set copy [odb::dbInst_create $block $master $copy_name]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    dict set eco_nets [$net getName] $net
    puts [format "Slew ECO: %s drives %.1f ps on %d sinks, %d moved to %s" $name $slew [llength $sinks] \
      [llength $far] $copy_name]
    lappend resized $name
    continue
  }

  set step [lsearch $ladder [$master getName]]
  if {$step < 0 || $step == [llength $ladder] - 1} {
    puts "Slew ECO: $name drives [format %.1f $slew] ps as a [$master getName], not resized"
    continue
  }
  set new [lindex $ladder [expr {$step + 1}]]
  puts [format "Slew ECO: %s drives %.1f ps, %s -> %s" $name $slew [$master getName] $new]
  $driver swapMaster [[ord::get_db] findMaster $new]
  lappend resized $name
}

# DATA SLEW
repair_design -slew_margin 20 -cap_margin 10

# HOLD
# Hold inside a partition reads a few ps worse in flat timing at the top than
# alone, so a level may ask for a margin here. Shift paths are repaired too.
if {[info exists eco_hold_margin]} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
    -max_utilization [expr {100 * $utilization_placed_max}] -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]
}

# LEGALIZATION
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# A split leaf keeps its driver in place, so its net is named here.
set changed $eco_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "Slew ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $resized] clock drivers resized, [dict size $changed] nets routed again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# At the top the incremental route stopped twice, in its third iteration, on
# DRT-1231 (no access point) at the SE pin of a register that the ECO had not
# moved, on a net it had not changed. Its iterations took as long as those of
# a whole route, so there every signal net is routed again on its global
# route, as the detailed-route stage does.
if {[info exists slew_eco_full_route] && $slew_eco_full_route} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "Slew ECO: wiring of all $cleared signal nets cleared for a whole route"
}
detailed_route -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $out_dir/5_3_slew_unfinished.odb
  puts "ERROR: $markers router markers left after the slew ECO's route"
  exit 1
}
write_db $out_dir/5_3_slew.odb

# RESULT ON NEW EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_slew.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_3_slew.spef
}
report_state "After slew ECO"
report_check_types -max_slew -violators -scenes slow
dict for {name slew} [clock_leaf_slews typical] {
  if {$slew > $clock_slew_target} {
    puts [format "Slew ECO: %s still drives %.1f ps at TT" $name $slew]
  }
}

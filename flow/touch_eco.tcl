set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl

# TOUCH-UP ECO ON THE ROUTED DATABASE
# A second, small round after the slew ECO, timed on the parasitics extracted
# from the slew ECO's own route (5_3_slew.spef), where that ECO worked on
# estimates for the nets it made:
# - data slew: repair_design on the extracted nets. The slew ECO's buffers
#   were sized on estimated wires, and at the top some BUFx2 drove 124 um of
#   routed wire to the next repeater (401.5 ps at SS against 320).
# - clock leaves over the clock slew target at TT are upsized or split, as in
#   the slew ECO.
# - port-register skew: signoff holds the registers on port paths within 5%
#   of the period (50 ps) of the mean register arrival, at every corner.
#   Leaves whose port registers arrive earlier than the mean by more than the
#   target (80% of the limit unless the level sets touch_port_skew_target) get a delay buffer ahead of their driver, and a late port register
#   has the first clock gate or buffer above it that is not SLVT moved to the
#   SLVT flavour of the same cell (same footprint, no new wiring).
# - hold is repaired to the level's margin, since the delayed leaves capture
#   later.
# Only new and resized cells move. The nets whose pins changed are routed
# again on their incremental global route, or, where the level asks for it
# (touch_eco_full_route), every signal net is.
# TOUCH_DRY=1 stops before legalization and reports the estimated result.
#
# BEFORE DETAILED ROUTING (STAGE=estimate, then STAGE=estimate_repair)
# The same repairs run on the global route (5_1_grt.odb to 5_1_touch.odb),
# timed on parasitics estimated from the global routes, at the levels whose
# settings ask for it (touch_grt), so that one detailed route follows: at the
# top a detailed route takes about two and a half hours, and the incremental
# route after an ECO stopped on DRT-1231 and had to route every net again.
# The estimates undercount the routed wiring, so the targets are tighter:
# port-register skew to touch_grt_port_skew_target, clock leaves to
# touch_grt_clock_slew_target at TT, data slew with touch_grt_slew_margin.
# The port-register skew is measured twice and at SS and FF, leaves over the
# clock target are split whatever their size, every cell may move in
# legalization, setup is repaired again and hold in both modes, with more
# margin on port paths (touch_grt_port_hold_margin), and the nets are routed
# again globally in full (an incremental global route after the edits ended
# with GRT-0116). The repairs run twice, the second time for what
# legalization moved, and setup and hold are repaired once more after that.
# The stage runs in two sessions. The first (STAGE=estimate) makes the skew
# and clock-leaf edits and legalizes them (5_1_touch_edits.odb). The second
# (STAGE=estimate_repair) routes globally, estimates and repairs slew, setup
# and hold: in the first session the estimator keeps the edited nets marked
# invalid after a new estimate, and repair_design stops on EST-0104.
set stage_name [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set pre_route [expr {$stage_name in {estimate estimate_repair}}]
set repair_session [expr {$stage_name eq "estimate_repair"}]
if {$pre_route} {
  if {![info exists touch_grt] || !$touch_grt} {
    puts "Touch-up before detailed routing: not enabled for $level"
    if {!$repair_session} {
      read_db $out_dir/5_1_grt.odb
      write_db $out_dir/5_1_touch.odb
    }
    exit
  }
  read_db $out_dir/[expr {$repair_session ? "5_1_touch_edits" : "5_1_grt"}].odb
} else {
  read_db $out_dir/5_3_slew.odb
  if {![info exists touch_eco] || !$touch_eco} {
    puts "Touch-up ECO: not enabled for $level"
    write_db $out_dir/5_4_touch.odb
    exit
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set clock_min_layer [expr {[info exists clock_min_routing_layer] ? $clock_min_routing_layer : $min_routing_layer}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
if {$pre_route} {
  # As in the global-route stage (route.tcl): the partitions' input pins get
  # the slew limit that their views leave out, and SLVT is kept out of repair.
  if {[info exists block_input_max_slew]} {
    set_max_transition $block_input_max_slew [current_design]
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  # The global routes are made again in this session for the estimate
  # (the same input, so the same routes as the stage before).
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
  define_process_corner -ext_model_index 0 X
  foreach corner $corners {
    read_spef -corner $corner $out_dir/5_3_slew.spef
  }
}

set block [ord::get_db_block]
set period [expr {[sta::time_sta_ui [[lindex [sta::all_clocks] 0] period]]}]
set skew_limit [expr {0.05 * $period}]
# After routing the slow corner alone is measured. Before detailed routing the
# fast corner is measured as well: in the one-route trial a port register that
# met the target at SS arrived 47.7 ps after the port reference at FF and its
# input path missed hold by 3.2 ps there.
set skew_corners [expr {$pre_route ? {slow fast} : {slow}}]
if {$pre_route} {
  set skew_target [expr {[info exists touch_grt_port_skew_target] ? $touch_grt_port_skew_target : 0.6 * $skew_limit}]
  set clock_slew_target [expr {[info exists touch_grt_clock_slew_target] ? $touch_grt_clock_slew_target : 45.0}]
} else {
  set skew_target [expr {[info exists touch_port_skew_target] ? $touch_port_skew_target : 0.8 * $skew_limit}]
  set clock_slew_target [expr {[info exists eco_clock_slew_target] ? $eco_clock_slew_target : 55.0}]
}

proc report_state {label} {
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC)
    foreach corner $::corners {
      puts "$label: mode $mode corner $corner"
      report_checks -path_delay max -scenes $corner -format slack_only -digits 1
      report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    }
  }
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC)
}

# Worst slew at one pin at one corner, in ps.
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

proc pin_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst [[lindex $driver 0] instance]]
}

# Worst clock-pin slew under each clock driver, keyed by the driving instance.
proc clock_leaf_slews {scene} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [slew_at $pin $scene]
    set inst [pin_driver $pin]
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

# PORT REGISTERS
# Registers that a data input port reaches or that reach an output port, by
# their clock pins, as in signoff's port-skew item. Clock ports and the scan
# enable, which case analysis holds in func, start no such path.
proc port_register_pins {clock} {
  set block [ord::get_db_block]
  set skip {}
  foreach one [sta::all_clocks] {
    foreach source [$one sources] {
      dict set skip [get_full_name $source] 1
    }
  }
  dict set skip scan_en 1
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[dict exists $skip [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward [$bterm getNet]
    }
  }
  # Through combinational cells from the inputs to register inputs, and from
  # the outputs back to register outputs.
  set instances {}
  set seen {}
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lreplace $forward end end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set instances [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend forward [$out getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lreplace $backward end end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set instances [$inst getName] 1
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $instances [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      dict set found $pin $corners
    }
  }
  return $found
}

# Arrival of each port register and the mean of all registers of the clock,
# in ps at every corner.
proc port_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ports {}
  dict for {pin corners} [port_register_pins $clock] {
    dict for {corner time} $corners {
      dict set ports $pin $corner [expr {$time * 1e12}]
    }
  }
  return [list [dict map {corner time} $means {expr {$time * 1e12}}] $ports]
}

proc report_port_skew {label clock} {
  lassign [port_arrivals $clock] means ports
  foreach corner $::corners {
    set mean [dict get $means $corner]
    set worst 0.0
    set worst_pin ""
    set over 0
    dict for {pin times} $ports {
      set off [expr {abs([dict get $times $corner] - $mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_pin [get_full_name $pin]
      }
      if {$off > $::skew_limit} {
        incr over
      }
    }
    puts [format "%s: port-register skew %s %s %.1f ps at %s (mean %.1f ps), %d of %d over %.0f ps" $label $clock $corner \
      $worst $worst_pin $mean $over [dict size $ports] $::skew_limit]
  }
}

# PARTITION BALANCE
# Each partition's mean register arrival (its clock pin's latency plus the
# midpoint of the clock tree paths in its timing view) less the mean of the
# top's own registers, at SS and FF, as in cts.tcl.
proc view_insertion {lib_file} {
  set fh [open $lib_file]
  set text [read $fh]
  close $fh
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?values\\(\"(\[0-9.\]+)\"" $text -> value]} {
      error "$lib_file has no $kind on its clock pin"
    }
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# {partition {slow ps fast ps}} against the mean of the top's own registers,
# and that mean.
proc partition_balance {clock {means_name ""}} {
  if {$means_name ne ""} {
    upvar $means_name top_means
  }
  set latencies [dict get [::clock_arrival::latencies] $clock]
  set offsets {}
  set top_means {}
  foreach corner {slow fast} {
    set insertion {}
    foreach lib $::block_libs {
      set view [regsub {_slow\.lib$} $lib "_${corner}.lib"]
      dict set insertion [regsub {_slow\.lib$} [file tail $lib] ""] [view_insertion $view]
    }
    set top_sum 0.0
    set top_count 0
    set arrivals {}
    dict for {pin corners} $latencies {
      set time [expr {[dict get $corners $corner] * 1e12}]
      set cell [[$pin instance] cell]
      if {[dict exists $insertion [$cell name]]} {
        dict set arrivals [get_full_name [$pin instance]] [expr {$time + [dict get $insertion [$cell name]]}]
      } else {
        set top_sum [expr {$top_sum + $time}]
        incr top_count
      }
    }
    set top_mean [expr {$top_sum / $top_count}]
    dict set top_means $corner $top_mean
    dict for {inst arrival} $arrivals {
      dict set offsets $inst $corner [expr {$arrival - $top_mean}]
    }
  }
  return $offsets
}

proc report_partition_balance {label clock} {
  if {![llength $::block_libs]} {
    return
  }
  set offsets [partition_balance $clock means]
  foreach corner {slow fast} {
    set text {}
    dict for {inst corners} $offsets {
      lappend text [format "%s %+.1f" $inst [dict get $corners $corner]]
    }
    puts [format "%s: partition balance at %s against the top's mean of %.1f ps: %s" $label $corner \
      [dict get $means $corner] [join $text {, }]]
  }
}

proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# LATE PORT REGISTERS
# A late port register: the first cell above it on the clock path that has an
# SLVT twin moves to it.
set swapped_clock {}
proc speed_up_late {ports means} {
  global skew_corners skew_target swapped_clock
  dict for {pin times} $ports {
    set late 0.0
    foreach corner $skew_corners {
      set late [expr {max($late, [dict get $times $corner] - [dict get $means $corner])}]
    }
    if {$late <= $skew_target} {
      continue
    }
    set at $pin
    set moved ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set inst [pin_driver $at]
      if {$inst eq "NULL"} {
        break
      }
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        if {![dict exists $swapped_clock [$inst getName]]} {
          puts [format "Touch-up ECO: %s arrives %.1f ps after the mean; %s %s -> %s" [get_full_name $pin] \
            $late [$inst getName] [[$inst getMaster] getName] [$twin getName]]
          $inst swapMaster $twin
          dict set swapped_clock [$inst getName] 1
        }
        set moved [$inst getName]
        break
      }
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && \
        [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}}] 0]
      if {$input eq ""} {
        break
      }
      set at [get_pins [$inst getName]/[[$input getMTerm] getName]]
    }
    if {$moved eq ""} {
      puts [format "Touch-up ECO: %s arrives %.1f ps after the mean, no cell to move" [get_full_name $pin] $late]
    }
  }
}

# CLOCK LEAVES
# As in the slew ECO: a driver below BUFx12 moves one step up its family, and
# a larger one is split, its copy taking the half of the sinks on the far side
# of the leaf's longer axis. A driver off the ladder (a BUFx10 that repair
# chose) counts by its drive strength.
set ladder {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set split_sinks 6
# Before detailed routing a leaf over target is split whatever its cell, since
# an upsized leaf still drove 65.9 ps at TT on the estimate.
set split_from [expr {$pre_route ? 0 : 12}]
set resized {}

proc drive_strength {master_name} {
  if {![regexp {^BUFx(\d+)} $master_name -> drive]} {
    return -1
  }
  return $drive
}

proc next_on_ladder {master_name} {
  global ladder
  set drive [drive_strength $master_name]
  if {$drive < 0} {
    return ""
  }
  foreach cell $ladder {
    if {[drive_strength $cell] > $drive} {
      return $cell
    }
  }
  return ""
}

proc fix_clock_leaves {} {
  global block clock_slew_target ladder split_sinks split_from resized eco_nets
  dict for {name slew} [clock_leaf_slews typical] {
    if {$slew <= $clock_slew_target} {
      continue
    }
    set driver [$block findInst $name]
    set master [$driver getMaster]
    set output [$driver findITerm Y]
    if {$output eq "NULL"} {
      puts [format "Touch-up ECO: %s drives %.1f ps as a %s, not a buffer" $name $slew [$master getName]]
      continue
    }
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] >= $split_sinks && [drive_strength [$master getName]] >= $split_from} {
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
      set copy_name ${name}_split2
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
      dict set eco_nets [[[$driver findITerm A] getNet] getName] [[$driver findITerm A] getNet]
      puts [format "Touch-up ECO: %s drives %.1f ps on %d sinks, %d moved to %s" $name $slew [llength $sinks] \
        [llength $far] $copy_name]
      lappend resized $name
      continue
    }
    set new [next_on_ladder [$master getName]]
    if {$new eq ""} {
      puts "Touch-up ECO: $name drives [format %.1f $slew] ps as a [$master getName], not resized"
      continue
    }
    puts [format "Touch-up ECO: %s drives %.1f ps, %s -> %s" $name $slew [$master getName] $new]
    $driver swapMaster [[ord::get_db] findMaster $new]
    lappend resized $name
  }
}

# BEFORE DETAILED ROUTING, SECOND SESSION: the edits on the routed estimate,
# then slew, setup and hold repair, legalization and a new global route.
if {$repair_session} {
  set clock [get_full_name [lindex [sta::all_clocks] 0]]
  report_state "After touch-up edits (routed estimate)"
  report_port_skew "After touch-up edits (routed estimate)" $clock
  report_partition_balance "After touch-up edits (routed estimate)" $clock
  # Port registers that the new global route made late get their clock cell
  # moved to SLVT at the end of the session, after the last repair: a cell
  # moved here, before the repairs, leaves its nets' estimate invalid, and
  # repair_design then stopped on EST-0104, also after a new estimate and
  # inside an incremental global route (seen on a trial whose global route
  # closed the channels to M2 and M3, where g_request[1]'s clock gate was to
  # move; runs/channel_slew.rst).
  dict for {name slew} [clock_leaf_slews typical] {
    if {$slew > $clock_slew_target} {
      puts [format "Touch-up before detailed routing: %s still drives %.1f ps at TT" $name $slew]
    }
  }
  set cells_before [llength [$block getInsts]]
  set slew_margin [expr {[info exists touch_grt_slew_margin] ? $touch_grt_slew_margin : 25}]
  set port_margin [expr {[info exists touch_grt_port_hold_margin] ? $touch_grt_port_hold_margin : 0}]
  # Data-wire early derate for hold repair (HOLD IN BOTH MODES below) and the
  # capacitance margin of the slew repair, unless the level sets its own.
  # On the second one-route trial's global route, hold at FF read within 16.1 ps
  # of the extraction at every endpoint within 30 ps of its limit with data
  # wires derated to 0.4, against 39.7 ps with the SDC's 0.95, and 4,761
  # endpoints under 16 ps against 4,478. The pin that missed the capacitance
  # limit after routing drove 81 um of M6 and 23 um of M5 at 19.2 fF
  # estimated and 25.3 fF extracted (the estimate's M6 capacitance is 0.89
  # times the extraction at the median), so repair keeps 30% of the limit free.
  set hold_net_derate [expr {[info exists touch_grt_hold_net_derate] ? $touch_grt_hold_net_derate : 0.4}]
  # Early derate of the partitions' own arcs (clock to output, from their
  # Liberty views) in hold repair, in place of the SDC's 0.95. In the flat
  # timing of the third trial bank 1's return path u_bank1/ret_data[99] into
  # the accumulator reached the top 16.5 ps earlier at SS than the bank's view
  # put it (547.5 against 564.0 ps, on a view arc of 330.7 ps, 5%), and missed
  # hold by 2.3 ps at FF where the trial's own timing passed.
  set block_hold_derate [expr {[info exists touch_grt_block_hold_derate] ? $touch_grt_block_hold_derate : 0.90}]
  set block_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend block_cells [get_cells [$inst getName]]
    }
  }
  set cap_margin [expr {[info exists touch_grt_cap_margin] ? $touch_grt_cap_margin : 30}]
  set hop_buffer BUFx12f_ASAP7_75t_R
  set hop_min 40.0
  set hops_split 0

  # LONG HOPS
  # repair_design places its repeaters on its own wire model. In the one-route
  # trial it left fill_data hops of 130 um between repeaters at 380 ps on the
  # routed estimate, where the router ran them 188 um on M2 to M4. A data pin
  # still over the limit at SS and far from its driver gets a buffer halfway.
  proc split_long_hops {} {
    global hop_buffer hop_min hops_split
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts "Touch-up before detailed routing: $name at $slew ps has no single driver, not split"
        continue
      }
      set load [[sta::sta_to_db_inst [[lindex $pin 0] instance]] findITerm [get_property $pin lib_pin_name]]
      set source_inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
      if {[string match TIE* [[$source_inst getMaster] getName]]} {
        continue
      }
      set source [$source_inst findITerm [get_property $driver lib_pin_name]]
      lassign [$load getAvgXY] found load_x load_y
      lassign [$source getAvgXY] found source_x source_y
      set distance [expr {(abs($load_x - $source_x) + abs($load_y - $source_y)) / 1000.0}]
      if {$distance < $hop_min} {
        puts [format "Touch-up before detailed routing: %s at %s ps, %.0f um from its driver, not split" $name $slew $distance]
        continue
      }
      set buffer_name hopsplit_[incr hops_split]
      insert_buffer -buffer_cell $hop_buffer -load_pins $pin \
        -location [list [expr {($load_x + $source_x) / 2000.0}] [expr {($load_y + $source_y) / 2000.0}]] \
        -buffer_name $buffer_name -net_name $buffer_name
      puts [format "Touch-up before detailed routing: %s at %s ps, %.0f um from %s, split by %s" $name $slew $distance \
        [$source_inst getName] $buffer_name]
    }
  }

  # HOLD IN BOTH MODES
  # Shift has port references of its own, and the AHB inputs missed hold there
  # by 4.4 ps in the one-route trial with func repaired alone. Port paths get
  # more margin than the rest, since the estimate read them up to 8.5 ps better
  # than the route.
  # The estimate's wires are slower than the extracted ones: on the second
  # one-route trial the global route's M2 read 1.4 times the extracted
  # resistance and 1.1 times the capacitance (median of the nets over 20 um
  # that run mostly on M2), and the 114 um wire along the die edge from the
  # quad_data[259] input buffer read 21.5 fF and 5.5 kOhm estimated against
  # 7.7 fF and 3.5 kOhm extracted, so that path read 40 ps more delay than the
  # route gave and missed hold by 21.9 ps at FF. Hold is therefore repaired
  # with the early delay of data wires derated further (touch_grt_hold_net_derate
  # in place of the SDC's 0.95); the clock wires keep the SDC's derate, so the
  # skew that hold is timed against does not move.
  proc repair_hold_modes {} {
    global eco_hold_margin utilization_placed_max port_margin hold_net_derate block_hold_derate block_cells
    set ::port_hold_margin $port_margin
    foreach mode {func shift} {
      set ::env(SIGNOFF_MODE) $mode
      read_sdc $::env(SDC)
      if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
      }
      set_timing_derate -early -data -net_delay $hold_net_derate
      if {[llength $block_cells]} {
        set_timing_derate -early -cell_delay $block_hold_derate $block_cells
      }
      puts "Touch-up before detailed routing: hold repair in $mode"
      repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {100 * $utilization_placed_max}] \
        -max_buffer_percent 10
    }
    unset ::port_hold_margin
    # The partitions' derates would outlast the SDC, which sets design-wide
    # derates only.
    unset_timing_derate
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(SDC)
  }

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  split_long_hops
  unset_case_analysis [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -max_utilization [expr {100 * $utilization_placed_max}]
  set_case_analysis 0 [get_ports scan_en]
  repair_hold_modes

  # Legalization and an incremental global route, which keeps the routes that
  # the repairs were timed on.
  proc legalize_and_route {} {
    global out_dir block
    set placed {}
    foreach inst [$block getInsts] {
      dict set placed [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set moves {}
    foreach inst [$block getInsts] {
      lassign [dict get $placed [$inst getName]] x y
      lassign [$inst getLocation] new_x new_y
      lappend moves [list [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}] [$inst getName] $x $y]
    }
    foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 2] {
      lassign $move distance name x y
      puts [format "Touch-up before detailed routing: %s moved %.1f um in legalization from (%.1f, %.1f)" $name $distance \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    if {[catch {global_route -end_incremental -congestion_report_file $out_dir/5_1_touch_congestion.rpt} message]} {
      puts "Touch-up before detailed routing: the incremental global route stopped ($message); every net is routed again"
      global_route -congestion_iterations 30 -congestion_report_file $out_dir/5_1_touch_congestion.rpt -verbose
    }
    estimate_parasitics -global_routing
  }
  global_route -start_incremental
  legalize_and_route
  report_port_skew "After the first repair and legalization (routed estimate)" $clock
  report_state "After the first repair and legalization (routed estimate)"
  report_check_types -max_slew -max_capacitance -violators -scenes slow

  # A second round for what legalization moved, which was up to 137 um for
  # one cell in each round at the top.
  # Clock leaves once more, on the repaired estimate (a split leaf's copy
  # read 51.8 ps at TT after the repairs). The global router learns of the
  # split's new net only inside its incremental mode (detailed_placement
  # crashed in GRT's addDirtyNet on a net made before it).
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  split_long_hops
  repair_hold_modes
  fix_clock_leaves
  global_connect
  legalize_and_route
  # SETUP AFTER THE SECOND ROUND
  # The second round's hold buffers and leaf splits are timed for setup only
  # here. On the top of the four-batch probe ring they took the estimate from
  # +0.8 to -38.4 ps at SS: fill_valid into bank_fill_valid[2]_reg ran through
  # two of its hold buffers, and the capture register's leaf, split twice,
  # arrived 39.4 ps before the port reference (runs/probe_ring.rst). Setup is
  # repaired once more, then hold, which leaves setup as it finds it.
  report_state "After the second round and legalization (routed estimate)"
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -max_utilization [expr {100 * $utilization_placed_max}]
  set_case_analysis 0 [get_ports scan_en]
  repair_hold_modes
  global_connect
  legalize_and_route
  lassign [port_arrivals $clock] means ports
  speed_up_late $ports $means
  check_placement -verbose
  report_state "After touch-up before detailed routing (routed estimate)"
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  dict for {name slew} [clock_leaf_slews typical] {
    if {$slew > $clock_slew_target} {
      puts [format "Touch-up before detailed routing: %s drives %.1f ps at TT" $name $slew]
    }
  }
  report_port_skew "After touch-up before detailed routing (routed estimate)" $clock
  report_partition_balance "After touch-up before detailed routing (routed estimate)" $clock
  report_tns -digits 1
  report_design_area
  puts "Touch-up before detailed routing: [expr {[llength [$block getInsts]] - $cells_before}] cells added in repair, $hops_split long hops split"
  # Long M2 and M3 runs of signal nets in the row-less channels move two
  # layers up in the guides that the detailed route follows
  # (flow/channel_guides.tcl). The estimate above timed them on the thin
  # layers: the slower case for setup and slew, the faster one for hold, so
  # their hold is known only once routed.
  source flow/channel_guides.tcl
  move_channel_runs_up
  write_db $out_dir/5_1_touch.odb
  exit
}

report_state "Before touch-up ECO"
report_check_types -max_slew -violators -scenes slow
set clock [get_full_name [lindex [sta::all_clocks] 0]]
report_port_skew "Before touch-up ECO" $clock

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Before detailed routing, the nets are routed globally again in full after
# the edits (an incremental global route there ended with GRT-0116).
if {!$pre_route} {
  global_route -start_incremental
}

# PARTITION BRANCHES
# The clock tree stage balances each partition's branch against the top's
# registers on estimated wires, with delay stages of about 35 ps at SS. On the
# top's global route u_bank3 then arrived 42.0 ps after the top's mean at SS
# and 43.4 ps at FF, past one of its stages. Before detailed
# routing a branch stage is taken out where that brings the partition nearer
# the top's mean at both SS and FF.
proc stage_delay {inst clock} {
  set delays {}
  set input [get_pins [$inst getName]/A]
  set output [get_pins [$inst getName]/Y]
  set at_input [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise]
  set at_output [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]
  foreach corner {slow fast} {
    dict set delays $corner [expr {([dict get $at_output $clock $corner] - [dict get $at_input $clock $corner]) * 1e12}]
  }
  return $delays
}

proc remove_branch_stages {clock} {
  global block eco_nets
  set removed 0
  if {![llength $::block_libs]} {
    return 0
  }
  set offsets [partition_balance $clock]
  dict for {name corners} $offsets {
    set pin_iterm [[$block findInst $name] findITerm clk]
    while 1 {
      set net [$pin_iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      if {![string match clkdelay_${name}_* [$driver getName]]} {
        break
      }
      sta::worst_slack_cmd max
      set delay [stage_delay $driver $clock]
      set before [expr {max(abs([dict get $corners slow]), abs([dict get $corners fast]))}]
      set after [expr {max(abs([dict get $corners slow] - [dict get $delay slow]), \
        abs([dict get $corners fast] - [dict get $delay fast]))}]
      if {$after >= $before} {
        break
      }
      set in_net [[$driver findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      puts [format "Touch-up ECO: %s %+.1f ps at SS and %+.1f ps at FF; %s (%.1f / %.1f ps) taken out" $name \
        [dict get $corners slow] [dict get $corners fast] [$driver getName] [dict get $delay slow] [dict get $delay fast]]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict set eco_nets [$in_net getName] $in_net
      dict set corners slow [expr {[dict get $corners slow] - [dict get $delay slow]}]
      dict set corners fast [expr {[dict get $corners fast] - [dict get $delay fast]}]
      incr removed
    }
  }
  return $removed
}

if {$pre_route} {
  report_partition_balance "Before touch-up ECO" $clock
  puts "Touch-up ECO: [remove_branch_stages $clock] partition branch stages taken out"
  report_partition_balance "After partition branches" $clock
}

# PORT-REGISTER SKEW
set delay_master [expr {[info exists touch_delay_buffer] ? $touch_delay_buffer : "BUFx4_ASAP7_75t_SL"}]
set max_delay_stages 3
set eco_nets {}
# Before detailed routing a second pass measures every port register again,
# since a delay buffer ahead of one leaf also changes the load on its parent
# and with it the arrival at the leaves beside it.
set skew_passes [expr {$pre_route ? 2 : 1}]
set delayed 0
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  lassign [port_arrivals $clock] means ports
  set leaves {}
  dict for {pin times} $ports {
    set inst [pin_driver $pin]
    if {$inst eq "NULL"} {
      continue
    }
    dict lappend leaves [$inst getName] [list $pin $times]
  }
  dict for {leaf entries} $leaves {
    set early -1e9
    set room 1e9
    foreach corner $skew_corners {
      set mean [dict get $means $corner]
      set times [lmap entry $entries {dict get [lindex $entry 1] $corner}]
      set early [expr {max($early, $mean - $skew_target - [tcl::mathfunc::min {*}$times])}]
      set room [expr {min($room, $mean + $skew_target - [tcl::mathfunc::max {*}$times])}]
    }
    if {$early <= 0} {
      continue
    }
    if {$room < $early} {
      puts [format "Touch-up ECO: %s has port registers %.1f ps early and %.1f ps late, not delayed" $leaf $early [expr {-$room}]]
      continue
    }
    set driver [$block findInst $leaf]
    set pins [lmap entry $entries {lindex $entry 0}]
    for {set stage 0} {$stage < $max_delay_stages} {incr stage} {
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        puts "Touch-up ECO: $leaf has no input A, not delayed"
        break
      }
      set in_net [$input getNet]
      set name [expr {$pass == 1 ? "skewdelay_${stage}_$leaf" : "skewdelay_p${pass}_${stage}_$leaf"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $in_net
      [$buffer findITerm Y] connect $net
      $input connect $net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      dict set eco_nets [$in_net getName] $in_net
      incr delayed
      # Arrivals at this leaf's port registers again
      sta::worst_slack_cmd max
      set reached 1
      set full 0
      set text {}
      foreach corner $skew_corners {
        set mean [dict get $means $corner]
        set new_times {}
        foreach pin $pins {
          set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          lappend new_times [expr {[dict get $at $clock $corner] * 1e12}]
        }
        set low [tcl::mathfunc::min {*}$new_times]
        set high [tcl::mathfunc::max {*}$new_times]
        if {$low < $mean - $skew_target} {
          set reached 0
        }
        if {$high >= $mean + $skew_target - 5.0} {
          set full 1
        }
        lappend text [format "%.1f to %.1f ps at %s (mean %.1f)" $low $high $corner $mean]
      }
      puts "Touch-up ECO: $leaf port registers [join $text {, }] after [expr {$stage + 1}] delay stages"
      if {$reached || $full} {
        break
      }
    }
  }
}
speed_up_late $ports $means
puts "Touch-up ECO: $delayed delay buffers ahead of early leaves, [dict size $::swapped_clock] clock cells moved to SLVT"
report_port_skew "After skew repair" $clock

# CLOCK LEAVES
fix_clock_leaves

# DETOURS
# Placement can leave a buffer far off the line from its driver to its loads.
# At the top one sat in the north strip on a path from the south strip to the
# west edge, 384 um out of its way, and the path missed setup by 108 ps on
# the estimate.
# A buffer more than detour_limit out of its way moves halfway between its
# driver and the centre of its loads, the worst first, and the buffer of a
# constant output moves with its tie cell beside its port, as in the
# detailed-route stage (route.tcl), since the estimate read 1,177 ps of slew
# at ahb_hresp. Legalization follows.
set detour_limit 50.0
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver and load centre of a buffer, or nothing for a clock buffer or a
# buffer without both.
proc buffer_ends {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {[$in_net getSigType] eq "CLOCK" || [$out_net getSigType] eq "CLOCK"} {
    return {}
  }
  set source {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [iterm_location $iterm]
    }
  }
  foreach bterm [$in_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [bterm_location $bterm]
    }
  }
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [iterm_location $iterm]
    }
  }
  foreach bterm [$out_net getBTerms] {
    lappend sinks [bterm_location $bterm]
  }
  if {![llength $source] || ![llength $sinks]} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  return [list {*}$source [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc buffer_detour {inst ends} {
  lassign $ends source_x source_y sink_x sink_y
  lassign [iterm_location [$inst findITerm A]] x y
  return [expr {(abs($x - $source_x) + abs($y - $source_y) + abs($x - $sink_x) + abs($y - $sink_y) \
    - abs($sink_x - $source_x) - abs($sink_y - $source_y)) / 1000.0}]
}

proc straighten_detours {} {
  global block detour_limit
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] ne $net} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    if {$in_net eq "NULL" || [llength [$in_net getITerms]] != 2} {
      continue
    }
    set tie [[$in_net getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      continue
    }
    lassign [bterm_location $bterm] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / 1000.0}]
    if {$distance > 20.0} {
      puts [format "Touch-up before detailed routing: %s and its tie cell move %.0f um to the constant output %s" \
        [$inst getName] $distance [$bterm getName]]
      $inst setLocation $x $y
      $tie setLocation $x $y
      incr moved
    }
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set ends [buffer_ends $inst]
      if {[llength $ends] && [buffer_detour $inst $ends] > $detour_limit} {
        lappend found [list [buffer_detour $inst $ends] $inst]
      }
    }
    foreach entry [lsort -real -decreasing -index 0 $found] {
      set inst [lindex $entry 1]
      set ends [buffer_ends $inst]
      set detour [buffer_detour $inst $ends]
      if {$detour <= $detour_limit} {
        continue
      }
      lassign $ends source_x source_y sink_x sink_y
      set x [expr {int(($source_x + $sink_x) / 2)}]
      set y [expr {int(($source_y + $sink_y) / 2)}]
      puts [format "Touch-up before detailed routing: %s is %.0f um out of its way, moved to (%.1f, %.1f)" [$inst getName] \
        $detour [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# PARTITION OUTPUTS
# A partition's output drivers are sized for the load of its own SDC, and the
# estimate can miss the detailed route's detours on such a net: on the credit
# build u_bank1/miss_data[20] drove 101 um of global route (M5 and M6) to
# place5436/A at 152.6 ps estimated, and 135 um, 45 um of it on M2 to M4, at
# 322.5 ps extracted at SS. Loads of a partition output that read over
# block_split_slew at SS and lie block_split_min or more from the pin move to
# a buffer halfway, which legalization then places.
set block_split_slew [expr {[info exists touch_grt_block_split_slew] ? $touch_grt_block_split_slew : 145.0}]
set block_split_min 80.0
set block_split_buffer BUFx12f_ASAP7_75t_R
proc split_block_outputs {} {
  global block block_split_slew block_split_min block_split_buffer
  set split 0
  sta::worst_slack_cmd max
  set master [[ord::get_db] findMaster $block_split_buffer]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] != 1} {
        continue
      }
      set source [$inst findITerm [get_property $driver lib_pin_name]]
      set db_net [$source getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$source getAvgXY] found source_x source_y
      set far {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_inst [sta::sta_to_db_inst [$load instance]]
        if {[[$load_inst getMaster] isBlock] || [slew_at $load slow] <= $block_split_slew} {
          continue
        }
        set iterm [$load_inst findITerm [get_property $load lib_pin_name]]
        lassign [$iterm getAvgXY] found load_x load_y
        if {(abs($load_x - $source_x) + abs($load_y - $source_y)) / 1000.0 < $block_split_min} {
          continue
        }
        lappend far $iterm
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      if {![llength $far]} {
        continue
      }
      set name blocksplit_[incr split]
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $db_net
      [$buffer findITerm Y] connect $new_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $new_net
      }
      set x [expr {int(($source_x + $sum_x / [llength $far]) / 2)}]
      set y [expr {int(($source_y + $sum_y / [llength $far]) / 2)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "Touch-up before detailed routing: %s has %d loads over %.0f ps, %.0f um or more away, moved to %s at (%.1f, %.1f)" \
        [get_full_name $driver] [llength $far] $block_split_slew $block_split_min $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  return $split
}

# BEFORE DETAILED ROUTING, FIRST SESSION: legalize and write the edits.
if {$pre_route} {
  puts "Touch-up before detailed routing: [split_block_outputs] partition output nets split"
  puts "Touch-up before detailed routing: [straighten_detours] buffers moved off detours"
  detailed_placement
  check_placement -verbose
  puts "Touch-up before detailed routing: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $resized] clock leaves split or resized"
  write_db $out_dir/5_1_touch_edits.odb
  exit
}

# DATA SLEW
repair_design -slew_margin 20 -cap_margin 10

# HOLD
if {[info exists eco_hold_margin]} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
    -max_utilization [expr {100 * $utilization_placed_max}] -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]
}

if {[info exists ::env(TOUCH_DRY)] && $::env(TOUCH_DRY)} {
  report_state "After touch-up ECO (unrouted)"
  report_port_skew "After touch-up ECO (unrouted)" $clock
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 -format end
  report_checks -path_delay max -scenes slow -digits 1 -format full_clock_expanded
  puts "Touch-up ECO: dry run, nothing written"
  exit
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
# A swap between flavours keeps footprint and pins, so such a cell's nets stay
# as routed; a cell that moved or changed size has its nets routed again.
proc same_footprint {old new} {
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}
set changed $eco_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    if {$old_location eq [$inst getLocation] && [same_footprint $old_master [[$inst getMaster] getName]]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "Touch-up ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $resized] clock leaves split or resized, [dict size $changed] nets routed again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The incremental route stopped at the top in its third iteration on DRT-1231
# (no access point at u_tags.entry[123]_reg/SI, on a net the ECO had not
# touched), as the slew ECO's did, so there every signal net is routed again
# on its global route.
if {[info exists touch_eco_full_route] && $touch_eco_full_route} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "Touch-up ECO: wiring of all $cleared signal nets cleared for a whole route"
}
set end_iter [expr {[info exists droute_end_iter] ? $droute_end_iter : 64}]
detailed_route -droute_end_iter $end_iter -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $out_dir/5_4_touch_unfinished.odb
  puts "ERROR: $markers router markers left after the touch-up ECO's route"
  exit 1
}
write_db $out_dir/5_4_touch.odb

# RESULT ON NEW EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_touch.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_4_touch.spef
}
report_state "After touch-up ECO"
report_check_types -max_slew -max_capacitance -violators -scenes slow
dict for {name slew} [clock_leaf_slews typical] {
  if {$slew > $clock_slew_target} {
    puts [format "Touch-up ECO: %s still drives %.1f ps at TT" $name $slew]
  }
}
report_port_skew "After touch-up ECO" $clock

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl
read_db $out_dir/3_place.odb

set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 (19).
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own and clocks them far
# ahead of the registers around them, which costs hold buffers on every input.
# Their clock pins are taken off the net here and hung on the nearest register
# leaf after the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# PARTITION CLOCK PINS
# At the top, the tree builder would put the partitions' clock pins on a macro
# tree of its own and give the top's registers and clock gates separate chains of
# delay buffers from the root, so that two registers shared only the first 75 ps
# of their clock paths and the 5% derates on the rest cost every short path a
# hold repair. The partitions' pins are therefore taken off the net here; the
# tree is built for the top's own sinks, and after it each partition gets a
# branch of its own from the root net, with a common delay chain ahead of the
# top's tree that puts its registers on the partitions' mean register arrival.
set partition_clock_pins {}
if {[info exists cts_partition_branches] && $cts_partition_branches} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "partition [$inst getName] has no connected clk pin"
    }
    lappend partition_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "Partition clock pins taken off the tree: [llength $partition_clock_pins]"
}

# CLOCK TREE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# SRAMS ON THE REGISTER TREE
proc tree_root {net} {
  # Follows clock buffers up to the net that has no buffer driving it; a clock
  # gate or any other cell ends the walk.
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set register_sinks 0
  foreach iterm [$net getITerms] {
    if {[string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      incr register_sinks
    }
  }
  if {$register_sinks > 0} {
    lappend leaves [list [$driver getInst] $net [[tree_root $net] getName]]
  }
}
puts "Register leaves: [llength $leaves]"

foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf driver net root
    if {$root ne $root_name} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for [$sram getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [$sram getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# OUTLYING SINKS
# The tree builder can leave a register far from the rest of its leaf. One at
# the top sat 80 um away and its leaf's clock pins saw 103 ps of slew, so a
# register further than the limit from its leaf's driver moves to the nearest
# leaf of the same tree.
set sink_distance [expr {[info exists cts_sink_max_distance] ? $cts_sink_max_distance : 40.0}]
set sink_limit [expr {round($sink_distance * [$block getDbUnitsPerMicron])}]
set outliers {}
foreach leaf $leaves {
  lassign $leaf driver net root
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $sink_limit} {
      lappend outliers [list $iterm $root $distance]
    }
  }
}
foreach entry $outliers {
  lassign $entry iterm root distance
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance $distance
  foreach leaf $leaves {
    lassign $leaf driver net leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set here [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq ""} {
    continue
  }
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] $old \
    [expr {$distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "Outlying sinks: [llength $outliers]"

# PARTITION BRANCHES AND LATENCY
# Each partition pin is fed from the net that drives the first branching buffer of
# the top's tree, through a buffer beside the pin. Delay stages then go into a
# common chain ahead of that buffer until no partition's registers arrive later
# than the top's mean, and into each early partition's branch, at the slow corner.
# A partition's register arrival is its pin's latency plus the midpoint of the min
# and max clock tree paths of its timing view.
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

proc branch_latencies {clock corner partitions insertion} {
  # The mean latency of the top's registers, and each partition's register arrival, in ps.
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies] $clock]
  set top_sum 0.0
  set top_count 0
  set arrivals {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners $corner] * 1e12}]
    set inst [sta::get_full_name [$pin instance]]
    if {$inst in $partitions} {
      dict set arrivals $inst [expr {$time + [dict get $insertion [[[$pin instance] cell] name]]}]
    } else {
      set top_sum [expr {$top_sum + $time}]
      incr top_count
    }
  }
  return [list [expr {$top_sum / $top_count}] $arrivals]
}

if {[llength $partition_clock_pins]} {
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  set clock_name [lindex [lindex $partition_clock_pins 0] 1]

  # The root buffer is the first buffer below the port that drives several loads.
  set net [$block findNet $clock_name]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "no single root buffer below $clock_name"
    }
    set root [[lindex $loads 0] getInst]
    set root_out [[$root findITerm Y] getNet]
    if {[llength [$root_out getITerms]] > 2} {
      break
    }
    set net $root_out
  }
  set root_net $net
  lassign [$root getLocation] root_x root_y
  puts "Tree root [$root getName] on [$root_net getName]"

  set insertion {}
  foreach lib $block_libs {
    set name [regsub {_slow\.lib$} [file tail $lib] ""]
    dict set insertion $name [view_insertion $lib]
    puts [format "%s: mean register arrival %.1f ps behind its clock pin (slow view)" $name [dict get $insertion $name]]
  }

  set partitions {}
  foreach entry $partition_clock_pins {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    lappend partitions [$inst getName]
    $iterm connect $root_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [$inst getName]/clk] \
      -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0 - 3.0}]] \
      -buffer_name clkbranch_[$inst getName] -net_name clkbranch_[$inst getName]
  }
  # The root net runs up to 170 um to the branch buffers, whose inputs then saw
  # 195 ps of slew at the slow corner.
  repair_clock_nets -max_wire_length $cts_trunk_max_wire

  set stage_cell [lindex $cts_buffers 0]
  proc add_top_stage {} {
    upvar #0 root root root_x root_x root_y root_y stage_cell stage_cell stages stages
    insert_buffer -buffer_cell $stage_cell -load_pins [get_pins [$root getName]/A] \
      -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]] \
      -buffer_name clkdelay_top_$stages -net_name clkdelay_top_$stages
    incr stages
  }
  proc add_branch_stages {inst count first} {
    upvar #0 block block stage_cell stage_cell
    for {set index $first} {$index < $first + $count} {incr index} {
      set pin_net [[[$block findInst $inst] findITerm clk] getNet]
      lassign [[[$pin_net getFirstOutput] getInst] getLocation] x y
      insert_buffer -buffer_cell $stage_cell -load_pins [get_pins $inst/clk] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkdelay_${inst}_$index -net_name clkdelay_${inst}_$index
    }
  }
  proc report_balance {top_mean arrivals} {
    puts [format "Top registers' mean clock arrival %.1f ps at the slow corner" $top_mean]
    dict for {inst arrival} $arrivals {
      puts [format "  %s registers' mean arrival %.1f ps (%+.1f)" $inst $arrival [expr {$arrival - $top_mean}]]
    }
  }

  # One stage measures the stage delay; the chain then takes as many as the latest
  # partition needs, and each branch as many as bring it nearest the top's mean.
  set stages 0
  set tolerance 8.0
  lassign [branch_latencies $clock_name slow $partitions $insertion] top_mean arrivals
  report_balance $top_mean $arrivals
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  if {$latest > $top_mean} {
    add_top_stage
    set before $top_mean
    lassign [branch_latencies $clock_name slow $partitions $insertion] top_mean arrivals
    set stage_delay [expr {$top_mean - $before}]
    puts [format "Delay stage %s: %.1f ps" $stage_cell $stage_delay]
    set count [expr {int(ceil(($latest - $top_mean) / $stage_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      add_top_stage
    }
    lassign [branch_latencies $clock_name slow $partitions $insertion] top_mean arrivals
    report_balance $top_mean $arrivals
  }
  set initial $arrivals
  set added {}
  foreach inst $partitions {
    dict set added $inst 0
  }
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    dict for {inst arrival} $arrivals {
      set added_here [dict get $added $inst]
      if {$top_mean - $arrival <= $tolerance} {
        continue
      }
      if {$added_here == 0} {
        set count 1
      } else {
        set per_stage [expr {($arrival - [dict get $initial $inst]) / $added_here}]
        set count [expr {int(round(($top_mean - $arrival) / $per_stage))}]
      }
      if {$count > 0} {
        add_branch_stages $inst $count $added_here
        dict incr added $inst $count
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    lassign [branch_latencies $clock_name slow $partitions $insertion] top_mean arrivals
    report_balance $top_mean $arrivals
  }
  puts "Delay stages ahead of the root: $stages"
}

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed. At the top, where
# a chain spans the whole south strip, neighbours then hang on different leaves and
# gated branches, and their skew cost most shift paths a hold repair. Each chain is
# put in order again leaf by leaf, visiting leaves and flops nearest first. A
# synchronizer's first stage stays with its second, and the last flop stays last.
proc scan_loads {net} {
  # The SI pins that a net reaches directly or through buffers.
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_first {items position} {
  # items: {key {x y}} pairs; returns the keys in nearest-neighbour order.
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set d [distance [lindex $item 1] $position]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set position [lindex $item 1]
  }
  return $order
}

set scan_unloaded {}
if {[info exists scan_reorder] && $scan_reorder} {
  set total_before 0
  set total_after 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set head [$bterm getNet]
    set loads [scan_loads $head]
    if {[llength $loads] != 1} {
      continue
    }
    set head [[lindex $loads 0] getNet]

    # Chain as stitched
    set chain {}
    set net $head
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        error "[$net getName] feeds [llength $loads] scan inputs"
      }
      set flop [[lindex $loads 0] getInst]
      lappend chain $flop
      set net [[$flop findITerm QN] getNet]
    }

    # Units: a flop whose output feeds the next flop's D stays in front of it.
    set units {}
    set index 0
    while {$index < [llength $chain]} {
      set flop [lindex $chain $index]
      set next [lindex $chain [expr {$index + 1}]]
      if {$next ne "" && [[$next findITerm D] getNet] eq [[$flop findITerm QN] getNet]} {
        lappend units [list $flop $next]
        incr index 2
      } else {
        lappend units [list $flop]
        incr index
      }
    }
    set last [lindex $units end]
    set units [lrange $units 0 end-1]

    # Leaves with their flops' centre
    set leaves {}
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $unit
    }
    set items {}
    dict for {leaf members} $leaves {
      set sx 0.0
      set sy 0.0
      foreach unit $members {
        lassign [[lindex $unit 0] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      lappend items [list $leaf [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]]
    }
    set position [[lindex $units 0 0] getLocation]
    set order {}
    foreach leaf [nearest_first $items $position] {
      set members {}
      foreach unit [dict get $leaves $leaf] {
        lappend members [list $unit [[lindex $unit 0] getLocation]]
      }
      foreach unit [nearest_first $members $position] {
        lappend order $unit
        set position [[lindex $unit end] getLocation]
      }
    }
    lappend order $last

    # Rewiring
    set before 0
    set after 0
    set previous ""
    foreach flop $chain {
      if {$previous ne ""} {
        set before [expr {$before + [distance [$previous getLocation] [$flop getLocation]]}]
      }
      set previous $flop
    }
    set old_nets {}
    set net $head
    set previous ""
    foreach unit $order {
      foreach flop $unit {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
          lappend old_nets $old
          $si disconnect
          $si connect $net
        }
        if {$previous ne ""} {
          set after [expr {$after + [distance [$previous getLocation] [$flop getLocation]]}]
        }
        set previous $flop
        set net [[$flop findITerm QN] getNet]
      }
    }

    foreach old $old_nets {
      lappend scan_unloaded [$old getName]
    }
    set total_before [expr {$total_before + $before}]
    set total_after [expr {$total_after + $after}]
    puts [format "%s: %d flops on %d leaves, flop-to-flop distance %.0f um, was %.0f um" \
      [$bterm getName] [llength $chain] [dict size $leaves] [expr {$after / 1000.0}] [expr {$before / 1000.0}]]
  }
  puts [format "Scan order by leaf: %.0f um of flop-to-flop distance, was %.0f um" \
    [expr {$total_after / 1000.0}] [expr {$total_before / 1000.0}]]
}

# TIMING REPAIR AT BOTH CORNERS
# The SDC is read again with the tree in place, so that port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The partitions' timing views give their input pins no slew limit, while the
# cells behind them have Liberty's 320 ps.
if {[info exists block_input_max_slew]} {
  set_max_transition $block_input_max_slew [current_design]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
estimate_parasitics -placement

# BUFFERS THAT THE SCAN ORDER LEFT WITHOUT LOADS
# They are removed through the resizer once the parasitics are estimated again,
# since at the top the latency stages' estimate no longer matches the rewired
# chains (EST-0104). Destroyed in the database instead, they made the next
# repair_design crash in findFlatDbNet on the sequencer.
set removed 0
set pending $scan_unloaded
while {[llength $pending]} {
  set pending [lassign $pending name]
  set old [$block findNet $name]
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    continue
  }
  set used 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      set used 1
    }
  }
  set driver [$old getFirstOutput]
  if {$used || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set input_name [[[$buffer findITerm A] getNet] getName]
  remove_buffers [sta::find_instance [$buffer getName]]
  incr removed
  lappend pending $input_name
}
puts "Buffers without loads removed after the scan order: $removed"
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Shift paths need hold repair too, so scan_en is left free while repairing.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -max_utilization [expr {100 * $utilization_placed_max}]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $utilization_placed_max}] \
  -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
foreach corner $corners {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "Hold buffers: $hold_buffers"

write_db $out_dir/4_cts.odb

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

# TIMING REPAIR AT BOTH CORNERS
# The SDC is read again with the tree in place, so that port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
estimate_parasitics -placement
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

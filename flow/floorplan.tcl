set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl

read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
} elseif {$level eq "tps_top"} {
  # One row of partitions with channels at their limit on both sides of each, above the
  # strip for the top's own logic, in a die of at least 2:1.
  set partitions_width 0.0
  set partition_height 0.0
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set partitions_width [expr {$partitions_width + [$master getWidth] / double($dbu)}]
      set partition_height [expr {max($partition_height, [$master getHeight] / double($dbu))}]
      incr blocks
    }
  }
  set core_width [snap_up [expr {$partitions_width + ($blocks + 1) * $channel_max}] [expr {10 * $site_width}]]
  set core_height [expr {max($core_width / 2.0, $logic_strip + $partition_height + $north_strip)}]
  set core_height [snap_up $core_height [expr {2 * $row_height}]]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
} else {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Flops count at the size of the scan flops that replace them after the floorplan.
    set twin [regsub {^DFF([HL])QNx(\d)} [$master getName] {SDF\1x\2}]
    if {$twin ne [$master getName]} {
      set master [[ord::get_db] findMaster $twin]
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    # Macros stand against the core edge or against each other, so on average a halo
    # lies along only half of their sides.
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + ($width + $macro_halo) * ($height + $macro_halo)}]
    } else {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }
  set core_area [expr {$cell_area / $utilization + $macro_area}]
  set core_width [expr {sqrt($core_area / $aspect)}]

  # Pins alternate between two vertical layers and keep a free track between neighbours
  # on one layer, so the pin edge needs one M5 pitch (0.048 um) a pin.
  set pin_count [llength [$block getBTerms]]
  set pin_width [expr {$pin_count * 0.048 + 2.0}]
  if {$pin_width > $core_width} {
    puts "Pins widen the core from [format %.1f $core_width] to [format %.1f $pin_width] um"
    set core_width $pin_width
  }
  set core_width [snap_up $core_width [expr {10 * $site_width}]]
  set core_height [snap_up [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "Outline: cells %.1f um2, macros with halos %.1f um2, %d pins" $cell_area $macro_area $pin_count]
}
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $out_dir/2_1_floorplan.odb

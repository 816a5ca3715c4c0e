set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs {}
source flow/platform.tcl
source flow/settings/$level.tcl
read_db $out_dir/2_4_scan.odb

# ROWS AND TAPS
# Rows are cut around each macro with its halo, and what is left of a row beside a
# macro under 14 um long is removed, since it would get no tap within 30 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# KEEP-OUT OVER PARTITION PIN ROWS
# Partition pins stand 70 nm apart on M3 and M5, and the router reaches them by
# M6 and M7 wires that turn at the partition's edge. Where an M7 strap pair
# crossed a pin row, those turns could not clear the straps, so M6 and M7
# straps and their vias are kept off each row for the time pdngen runs.
set keepouts {}
if {$pdn_top} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {round($pdn_pin_keepout * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} {
      continue
    }
    set rows {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set key [expr {[$box yMin] / 1000}]
      if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] x0 y0 x1 y1
        dict set rows $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict for {key row} $rows {
      lassign $row x0 y0 x1 y1
      foreach layer {M6 M7} {
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
          [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }
      puts [format "Pin row keep-out %s: (%.2f %.2f) - (%.2f %.2f)" [$inst getName] \
        [expr {($x0 - $margin) / 1000.0}] [expr {($y0 - $margin) / 1000.0}] \
        [expr {($x1 + $margin) / 1000.0}] [expr {($y1 + $margin) / 1000.0}]]
    }
  }
}

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$pdn_top} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 0.4 -pitch $m8_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $m9_pitch -offset 2.0
  add_pdn_connect -grid core -layers {M5 M6}
  # Default via arrays break the V6 and V8 spacing rules, so cuts get an explicit pitch.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# SRAM GRID
# The SRAM supply pins are M4 bars. The core's M5 straps run on over the macros, and
# this grid only drops vias onto the bars. A strap of its own would float.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    lappend sram_masters [$master getName]
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -voltage_domains Core -macro \
    -cells [lsort -unique $sram_masters] -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# PARTITION GRID
# Partitions bring their supplies up as M5 straps, and the top's M6 straps cross
# them. Over a partition, M6 and M7 are denser than the core's, so that a
# macro's current leaves the partition through many two-cut vias and reaches M8
# by short M6 runs (the bank's FIFO macro draws 10 mA on 6.1 um).
if {$pdn_top} {
  define_pdn_grid -name partition -voltage_domains Core -macro \
    -cells [list $bank_block $seq_block] -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch $partition_m6_pitch -offset 0.5
  add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch $partition_m7_pitch -offset 3.7
  add_pdn_connect -grid partition -layers {M5 M6}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid partition -layers {M7 M8}
}

pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_floorplan.odb

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source flow/platform.tcl
source flow/settings/$level.tcl

# SETUP ECO ON THE ROUTED DATABASE
# Setup misses left after routing are mended by moving the data-path cells of
# each missing path to the SLVT flavour of the same cell. The flavours share
# footprint and pins, so the routing stays as it is and only the GDS changes.
# Clock-tree cells and registers are left alone, so clock arrival and the
# registers' hold times do not move. The stage times the extracted database at
# the slow corner in func (shift has ten times the period), and reports hold
# at the fast corner in both modes before and after.
set margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5.0}]   ;# ps
set max_rounds 30

# Extraction changes the database's wiring, so the swaps found here are
# applied in a second session on the routed database as it was.
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "apply"} {
  read_db $out_dir/5_route.odb
  set count 0
  set in [open $out_dir/5_eco_swaps.txt]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name old new
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "ECO: $name is not a $old in $out_dir/5_route.odb"
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    incr count
  }
  close $in
  puts "ECO applied: $count cells moved to another flavour"
  write_db $out_dir/5_eco.odb
  exit
}

read_db $out_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_eco.spef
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

proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# A data-path cell: not a register or latch, and driving no clock net.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[slvt_twin [$master getName]] ne ""}]
}

report_state "Before ECO"

set block [ord::get_db_block]
set swapped {}
set log [open $out_dir/5_eco_swaps.txt w]
puts $log "# Setup ECO of $level, written by flow/eco.tcl: instance, old master, new master, endpoint, its slack in ps before the round"
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "Round $round: no endpoint below $margin ps"
    break
  }
  set count 0
  foreach end $ends {
    set slack [format %.1f [sta::time_sta_ui [$end slack]]]
    set endpoint [get_full_name [$end pin]]
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || ![swappable $inst]} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [[slvt_twin $old] getName]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
      dict set swapped [$inst getName] 1
      puts $log [list [$inst getName] $old $new $endpoint $slack]
      incr count
    }
  }
  puts "Round $round: [llength $ends] endpoints below $margin ps, $count cells moved to SLVT"
  # Timing after replace_cell read up to 6 ps better than a fresh analysis, so
  # each round starts from the constraints read again.
  read_sdc $::env(SDC)
  if {$count == 0} {
    puts "Round $round: nothing left to move on the missing paths"
    break
  }
}

# HOLD AND SLEW BY FLAVOUR
# A hold miss at FF left after routing moves the register that launches the
# missing path to the RVT flavour of the same cell, which adds clock-to-output
# delay, when setup through that register at SS keeps 20 ps. A data pin over
# the slew limit at SS gets its driver's SLVT flavour, which drives harder.
# Both keep footprint and pins, so no wire changes. These moves are only
# written to the swap list and made by the apply session: a cell replaced here
# can be the reference register of the SDC's port delays, and the session
# crashed (signal 11) once the constraints were read again after such a move.
proc flavour_twin {master_name vt} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base old]} {
    return ""
  }
  if {$old eq $vt} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
set hold_setup_keep 20.0
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
    set slack [format %.1f [sta::time_sta_ui [$end slack]]]
    set endpoint [get_full_name [$end pin]]
    set start NULL
    foreach pin [[$end path] pins] {
      if {[string match */CLK [get_full_name $pin]]} {
        set start [sta::sta_to_db_inst [$pin instance]]
        break
      }
    }
    if {$start eq "NULL" || ![[$start getMaster] isSequential] || [dict exists $swapped [$start getName]]} {
      puts "Hold ECO: $endpoint misses by $slack ps, and its launch is no register to move"
      continue
    }
    set twin [flavour_twin [[$start getMaster] getName] R]
    if {$twin eq ""} {
      puts "Hold ECO: $endpoint misses by $slack ps, and [$start getName] has no slower flavour"
      continue
    }
    set setup [find_timing_paths -path_delay max -scenes slow -from [get_cells [$start getName]] -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [sta::time_sta_ui [[lindex $setup 0] slack]] : 1e9}]
    if {$setup_slack < $hold_setup_keep} {
      puts [format "Hold ECO: %s misses by %s ps, and setup from %s is %.1f ps, not moved" $endpoint $slack [$start getName] $setup_slack]
      continue
    }
    set old [[$start getMaster] getName]
    dict set swapped [$start getName] 1
    puts $log [list [$start getName] $old [$twin getName] $endpoint $slack]
    puts [format "Hold ECO: %s misses by %s ps in %s; %s %s -> %s (setup from it %.1f ps)" $endpoint $slack $mode \
      [$start getName] $old [$twin getName] $setup_slack]
  }
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "Slew ECO: $pin_name has no single driver"
    continue
  }
  set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
  if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
    continue
  }
  set twin [flavour_twin [[$inst getMaster] getName] SL]
  if {$twin eq ""} {
    puts "Slew ECO: $pin_name is driven by [$inst getName] ([[$inst getMaster] getName]), with no SLVT twin"
    continue
  }
  set old [[$inst getMaster] getName]
  dict set swapped [$inst getName] 1
  puts $log [list [$inst getName] $old [$twin getName] $pin_name slew]
  puts "Slew ECO: $pin_name; driver [$inst getName] $old -> [$twin getName]"
}
read_sdc $::env(SDC)

close $log
puts "ECO: [dict size $swapped] cells moved to another flavour"

report_state "After ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -format end

# SLVT share of the standard cells, taps and fill aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "SLVT share after ECO: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

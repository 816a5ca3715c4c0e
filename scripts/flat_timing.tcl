set top $::env(FLAT_TOP)
set levels $::env(FLAT_LEVELS)                 ;# level and sign-off folder pairs, the top last
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set parasitics $::env(FLAT_PARASITICS)
set propagated $::env(FLAT_PROPAGATED)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# INPUTS
# Every file is looked for before the libraries are read, so that a missing
# netlist or SPEF stops the session within a second.
set missing {}
dict for {level folder} $levels {
  set netlist($level) $folder/layout/final.v
  set spef($level) $folder/parasitics/$corner.spef
  set wanted [expr {$parasitics ? [list $netlist($level) $spef($level)] : [list $netlist($level)]}]
  foreach file $wanted {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  error "missing inputs: [join $missing {, }]"
}

# LIBRARIES
# The kit's clock gates carry a condition on their falling arc that, with
# SE or ENA held at 1, disables the rising arc too. A copy without that
# condition is read, so that registers behind a gate are timed in shift.
catch {suppress_msg 1212}
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  set seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set stream [open $seq_lib]
  set text [read $stream]
  close $stream
  set gated [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$gated} {
    error "$seq_lib: no conditional falling arc on the clock gates to take out"
  }
  file mkdir $out/liberty
  set stream [open $out/liberty/[file tail $seq_lib] w]
  puts -nonewline $stream $text
  close $stream
  lappend cell_libs $out/liberty/[file tail $seq_lib]
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
  read_liberty $lib
}

# NETLISTS
dict for {level folder} $levels {
  read_verilog $netlist($level)
}
link_design $top

set partitions {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[dict exists $levels $ref] && $ref ne $top} {
    dict set partitions [get_full_name $cell] $ref
  }
}
if {![dict size $partitions]} {
  error "$top holds no instance of [lrange [dict keys $levels] 0 end-1]"
}

# PARASITICS
# The top's SPEF goes first. A net that reaches a partition port is then
# completed by the partition's SPEF, whereas a later top SPEF would start
# that net afresh and drop the part inside the partition. The divider follows
# each file, since a layout with slashes in its names is written with
# another one.
proc read_spef_file {file args} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $stream
  sta::set_path_divider $divider
  set code [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$code} {
    error "$file: $message"
  }
}

proc read_parasitics {} {
  read_spef_file $::spef($::top)
  dict for {instance level} $::partitions {
    read_spef_file $::spef($level) -path $instance
  }
}

if {$parasitics} {
  read_parasitics
}

# CONSTRAINTS
# Clock-path slew limits are noted as the SDC sets them, since OpenSTA has no
# command that gives them back.
set clock_slew_limits {}
rename ::set_max_transition ::flat_set_max_transition
proc ::set_max_transition {args} {
  set flags [lsearch -all -inline -glob $args -*]
  set words [lsearch -all -inline -not -glob $args -*]
  if {"-data_path" ni $flags && [llength $words] == 2} {
    sta::parse_clk_cell_port_args [lindex $words 1] clocks cells ports
    foreach clock $clocks {
      dict set ::clock_slew_limits [sta::get_name $clock] [lindex $words 0]
    }
  }
  uplevel 1 [list ::flat_set_max_transition {*}$args]
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
if {$propagated} {
  set ::clock_tree_built 1
}
source $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The SRAM views are typical only, so they get twice the derate, as in the
# bank's own constraints, which the flat run does not read.
set srams [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's loads reach the top's nets only once the SPEF is read again.
if {$parasitics} {
  read_parasitics
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
}

# FIGURES
# One row a figure (kind, name, field, value), times in ps. A last row "end"
# shows that the session finished.
set figures [open $out/figures.tsv w]
proc figure {kind name field value} {
  puts $::figures [join [list $kind $name $field $value] \t]
}

dict for {instance level} $partitions {
  figure partition $instance level $level
}
if {$parasitics} {
  set stream [open $out/annotation.txt]
  set text [read $stream]
  close $stream
  foreach {field words} {unannotated {unannotated drivers} partial {partially unannotated drivers}} {
    if {![regexp "Found (\\d+) $words" $text -> count]} {
      error "$out/annotation.txt gives no count of $words"
    }
    if {$field eq "partial"} {
      figure parasitics all $field $count
      continue
    }

    # A driver whose net has no load has no wire to annotate: the clock tree's
    # load cells and unread inputs. They are listed by class and not counted.
    set section [lindex [regexp -inline "Found $count $words\\.\n((?: \[^\n\]*\n)*)" $text] 1]
    set names [lmap line [split [string trimright $section \n] \n] {string trim $line}]
    if {[llength $names] != $count} {
      error "$out/annotation.txt lists [llength $names] unannotated drivers, not $count"
    }
    set classes [open $out/unannotated.txt w]
    set unloaded 0
    foreach name $names {
      set object [get_pins -quiet $name]
      if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
      } else {
        set object [get_ports -quiet $name]
        set net [expr {$object eq "" ? "" : [get_nets -quiet $name]}]
      }
      set loads [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
      if {$object ne "" && [llength $loads] == 0} {
        set class [expr {[string match "*clkload*" $name] ? "clock load cell, drives no wire" : "drives no load"}]
        incr unloaded
      } else {
        set class "unannotated"
      }
      puts $classes "$class\t$name"
    }
    close $classes
    figure parasitics all unannotated [expr {$count - $unloaded}]
    figure parasitics all unloaded $unloaded
  }
}
foreach clock [all_clocks] {
  figure clock [sta::get_name $clock] period [get_property $clock period]
}

proc instance_of {name} {
  set head [lindex [split $name /] 0]
  if {[dict exists $::partitions $head]} {
    return $head
  }
  return $::top
}

proc tally_side {kind name side slacks} {
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "INF"}]
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  figure $kind $name ${side}_wns $worst
  figure $kind $name ${side}_tns $total
  figure $kind $name ${side}_failing $failing
  figure $kind $name ${side}_count [llength $slacks]
}

# Slack by endpoint, for the whole design and for the instance that holds it
foreach instance [concat $top [dict keys $partitions]] {
  set slacks($instance,setup) {}
  set slacks($instance,hold) {}
}
foreach pin [sta::endpoints] {
  set instance [instance_of [get_full_name $pin]]
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks($instance,$side) $slack
    }
  }
}
foreach side {setup hold} {
  tally_side design all $side [concat {*}[lmap key [array names slacks *,$side] {set slacks($key)}]]
  foreach instance [concat $top [dict keys $partitions]] {
    tally_side instance $instance $side $slacks($instance,$side)
  }
}

# Paths that cross a partition boundary, by the instances that launch and
# capture them. One search through all partition pins serves every pair. The
# search stops at a number of paths, so when every path taken fails, the TNS
# is a lower bound.
set path_cap 5000
set boundary_pins [get_pins -of_objects [get_cells [dict keys $partitions]]]
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary_pins -path_delay $delay -group_path_count $path_cap \
    -endpoint_path_count 1 -sort_by_slack]
  array unset crossing
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {abs($slack) > 1e20} continue
    set from [instance_of [get_full_name [[[$path path] start_path] pin]]]
    set to [instance_of [get_full_name [$path pin]]]
    lappend crossing($from>$to) $slack
  }
  set least INF
  foreach pair [lsort [array names crossing]] {
    tally_side boundary $pair $side $crossing($pair)
    set least [expr {$least eq "INF" ? [lindex $crossing($pair) end] : max($least, [lindex $crossing($pair) end])}]
  }
  figure boundary all ${side}_capped [expr {[llength $paths] >= $path_cap && $least ne "INF" && $least < 0}]
  report_checks -through $boundary_pins -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 1 > $out/boundary_$side.txt
}

# Clock arrival at register clock pins, midway between early and late. SRAM
# clock pins are kept apart, since the plan clocks them early on purpose.
set sram_names [lmap cell $srams {sta::get_name $cell}]
set arrivals [::clock_arrival::latencies]
dict for {clock pins} $arrivals {
  set times [dict create]
  dict for {pin corners} $pins {
    set seconds [lindex [dict values $corners] 0]
    set group [expr {[get_property [$pin instance] ref_name] in $sram_names ? "sram_arrival" : "arrival"}]
    dict lappend times [list [instance_of [get_full_name $pin]] $group] [sta::time_sta_ui $seconds]
  }
  dict for {key values} $times {
    lassign $key instance group
    figure $group $clock/$instance count [llength $values]
    figure $group $clock/$instance min [tcl::mathfunc::min {*}$values]
    figure $group $clock/$instance max [tcl::mathfunc::max {*}$values]
    figure $group $clock/$instance mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# Slew at every pin of the clock network, from each source through buffers,
# gates and muxes to the clock pins
foreach clock [all_clocks] {
  set name [sta::get_name $clock]
  set todo [$clock sources]
  set seen [dict create]
  while {[llength $todo]} {
    set pin [lindex $todo end]
    set todo [lreplace $todo end end]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set to [[$edges next] to_pin]
        if {[sta::is_clock $to] && ![dict exists $seen $to]} {
          lappend todo $to
        }
      }
      $edges finish
    }
  }
  set worst [dict create]
  dict for {pin _} $seen {
    set slew [get_property $pin slew_max]
    set instance [instance_of [get_full_name $pin]]
    if {![dict exists $worst $instance] || $slew > [lindex [dict get $worst $instance] 0]} {
      dict set worst $instance [list $slew [get_full_name $pin]]
    }
    if {[dict exists $clock_slew_limits $name] && $slew > [dict get $clock_slew_limits $name]} {
      figure clock_slew_over $name [get_full_name $pin] $slew
    }
  }
  figure clock_slew $name/all pins [dict size $seen]
  dict for {instance entry} $worst {
    figure clock_slew $name/$instance max [lindex $entry 0]
    figure clock_slew $name/$instance pin [lindex $entry 1]
  }
  if {[dict exists $clock_slew_limits $name]} {
    figure clock_slew_limit $name max_transition [dict get $clock_slew_limits $name]
  }
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pins} \
  -digits 1 > $out/paths_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pins} \
  -digits 1 > $out/paths_hold.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

figure end session $mode/$corner [clock seconds]
close $figures

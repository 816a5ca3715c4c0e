set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

source $platform_dir/liberty_suppressions.tcl

# LEFS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_32x46} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}


# LIBERTY
# Placement times the slow corner alone. From the clock tree on, stages load the
# corners named in CORNERS, each with its own cell and block views.
set corner_libs {slow SS fast FF typical TT}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
} else {
  set corners {}
}

proc read_corner_liberty {corner tag block_views} {
  set lib_dir $::lib_dir
  set args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_32x46} {
    read_liberty {*}$args $lib_dir/$macro.lib
  }
  foreach lib $block_views {
    read_liberty {*}$args $lib
  }
}

if {[llength $corners] == 0} {
  read_corner_liberty "" SS $block_libs
} else {
  # Block views follow the name pattern <block>_<corner>.lib.
  foreach corner $corners {
    set views {}
    foreach lib $block_libs {
      lappend views [regsub {_slow\.lib$} $lib "_${corner}.lib"]
    }
    read_corner_liberty $corner [dict get $corner_libs $corner] $views
  }
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
# Layer values are set per corner once the corners exist.
foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
  set args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set_layer_rc -layer M8 -resistance 8.4e-03 {*}$args
  set_layer_rc -layer M9 -resistance 8.9e-03 {*}$args
}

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

# The kit gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# SLOW CORNER LIBERTY
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}


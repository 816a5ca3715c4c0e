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

# SLOW CORNER LIBERTY
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}


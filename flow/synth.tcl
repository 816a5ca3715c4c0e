yosys -import

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set liberty_dir $::env(LIBERTY_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# CELL LIBRARIES
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set flop_lib [glob $liberty_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro {fakeram7_64x28 fakeregfile_32x46 fakeram_256x128} {
  read_liberty -lib -overwrite $platform/lib/NLDM/$macro.lib
}

# Scan flops are swapped in on the placed database, so flops must map to
# DFFHQN, which has an SDFH twin. DFFHQx4 has none. The x1p and xp sizes are
# left out as the platform does, to ease pin access.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ RTL
set slang_args [list --top $level --ignore-assertions]
foreach block $::env(HARDENED) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# The reader copies a hardened block's local parameters onto its instances,
# which netlist readers refuse. The blocks take no overrides, so drop them.
foreach block $::env(HARDENED) {
  set cells [tee -q -s result.string dump t:$block]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$block
  }
}

# GENERIC SYNTHESIS
# Adders stay generic gates with a Kogge-Stone carry tree. The kit's full-adder
# cells made fewer cells but missed the clock by about 200 ps in the blend.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -flatten -noabc -extra-map $kogge_stone
opt -purge

# KEEP REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set period $::env(CLOCK_PERIOD_PS)
set abc_constraints $out/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
# ABC_SCRIPT names the flow's script for the level (Makefile, ABC_SCRIPT_<level>).
# abc_speed's mappers ignore the delay target; abc_area maps with 'map' to it.
abc -script $::env(FLOW_HOME)/scripts/$::env(ABC_SCRIPT).script -D $period -constr $abc_constraints \
  {*}$liberty_args {*}$dont_use_args

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS AND NETLIST
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args
tee -q -o $out/synth_stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

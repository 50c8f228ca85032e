yosys -import

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# Registers come from the RVT sequential library; logic may take any of the
# three thresholds, and repair later trades SLVT back against the limit.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set macro_libs [list $lib_dir/fakeregfile_128x64.lib]

foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped to
# SDFH in the floorplan. Only the reset synchronizer takes DFFASRHQN, for its
# asynchronous assertion. The clock gate is instantiated in the RTL only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
set slang_args [list --top $top --ignore-assertions -D SYNTHESIS]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SLANG_ARGS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# A black box read from RTL keeps the module's local parameters on its
# instances, which no netlist reader accepts.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# Registers are kept apart through the generic passes, which would merge
# equal ones, such as the per-engine reset registers that are placed beside
# each engine. The mark comes off before mapping so that dead ones can go.
synth -top $top -run begin:coarse
yosys proc
setattr -set keep 1 t:\$dff t:\$adff
synth -flatten -top $top -noabc -extra-map $platform/../common/lcu_kogge_stone.v -run coarse:
setattr -unset keep t:*
opt_clean -purge

# REGISTER NAMES
# Flops keep the name of the register they hold so that equivalence and scan
# reports can be read against the RTL.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# TECHNOLOGY MAPPING
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc_delay.script {*}$abc_libs {*}$dont_use_args -constr $constraint_file -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
tee -o $out_dir/synth_check.txt check
set stat_libs {}
foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

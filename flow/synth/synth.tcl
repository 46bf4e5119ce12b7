yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# LIBRARIES
set liberty_args {}
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
foreach lib $::env(MACRO_LIBERTY) {
  read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# READ RTL
# The clock gate and any hardened block come in as black boxes, so the gate
# can be mapped to the ICG below and the block is kept as a single instance.
set slang_args [list --top $design --ignore-assertions]
foreach module [concat rrs_clock_gate $::env(BLACKBOX_MODULES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# A hardened block's instances lose the parameters that the import gave
# them: its views have none, and OpenSTA reads no parameters on a cell.
foreach module $::env(BLACKBOX_MODULES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# CLOCK GATES
techmap -map $::env(FLOW_DIR)/synth/clock_gate_map.v -D ICG_CELL=$::env(ICG_CELL) t:rrs_clock_gate
hierarchy -check -top $design
select -assert-none t:rrs_clock_gate

# GENERIC SYNTHESIS
synth -top $design -flatten -booth -run :fine
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# REGISTER NAMES
# Flops are named after the register bit they hold, so equivalence and scan
# reports can be read against the RTL.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
dfflibmap -liberty [lindex $::env(SYNTH_LIBERTY) [lsearch -glob $::env(SYNTH_LIBERTY) *SEQ*]] {*}$dont_use_args
opt

# COMBINATIONAL MAPPING
setundef -zero
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constr_file -D $period_ps
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(FEEDTHROUGH_BUFFER)
opt_clean -purge

# CHECK AND WRITE
tee -o $out_dir/synth_check.txt check -mapped
check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

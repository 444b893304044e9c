# Synthesis of one level: Yosys with read_slang, ABC mapping for delay
yosys -import

set build $::env(BUILD_DIR)
source $build/settings_synth.tcl
source $::env(TECH_DIR)/tech.tcl
set top $cfg(design,top)
file mkdir $build/reports
set slow_libs $tech(libs,$tech(slow))

# cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

# hardened partitions, from the Liberty that their own build wrote
if {[info exists cfg(design,partitions)]} {
  foreach partition $cfg(design,partitions) {
    read_liberty -lib -overwrite [file dirname $build]/$partition/views/${partition}_[string toupper $tech(slow)].lib
  }
}

# RTL; macros and hardened partitions come from their Liberty views
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $cfg(design,blackboxes) {
  lappend slang_args --blackboxed-module $module
}
if {[info exists cfg(design,parameters)]} {
  foreach {name value} $cfg(design,parameters) {
    lappend slang_args -G $name=$value
  }
}
read_slang {*}$slang_args {*}$cfg(design,rtl_files)
setattr -unset init

# read_slang drops (* keep *), so registers that must not be merged are
# marked here by the wire they drive
if {[info exists cfg(synth,keep_registers)]} {
  foreach name $cfg(synth,keep_registers) {
    setattr -set keep 1 w:$name %ci1 t:\$dff %i
  }
}
hierarchy -check -top $top

# generic synthesis, flat, without ABC
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
opt_clean -purge

# Name every flop after the register bit it holds, so that equivalence
# checking matches registers by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _reg {t:$_*SDFF*}

# flops: primary Vt, only cells that have a scan twin
set dont_use_args {}
foreach pattern $tech(dont_use) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $tech(seq_lib) {*}$dont_use_args
opt -purge

# logic, mapped for delay over every Vt
set constraint_file $build/synth/abc.constr
file mkdir [file dirname $constraint_file]
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set abc_libs {}
foreach lib $slow_libs {
  if {[string match *asap7sc7p5t_* [file tail $lib]] && ![string match *_SEQ_* [file tail $lib]]} {
    lappend abc_libs -liberty $lib
  }
}
abc -script [file dirname [info script]]/abc_delay.script {*}$abc_libs {*}$dont_use_args \
  -constr $constraint_file -D $cfg(synth,abc_delay_target)
opt_clean -purge

# constants from tie cells, one of each kind; the floorplan spreads them
setundef -zero
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)

# Sign-off simulates a netlist whose ports are the RTL's buses. The flow's
# own netlist has every port bit split out, as the scan and pin scripts
# find them.
write_verilog -noexpr -noattr -nohex -nodec $build/synth_bus.v
splitnets -ports -format \[\]
opt_clean -purge
check -assert -mapped

set stat_libs {}
foreach lib $slow_libs {
  lappend stat_libs -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v

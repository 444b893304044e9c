# Constraints of one mode as the final database resolves them, one mode a session
source [file dirname [info script]]/common.tcl

set mode $::env(MODE)
set handoff $build/handoff
file mkdir $handoff

read_db $build/final.odb
read_corners [list $tech(slow) $tech(fast)]
foreach corner [list $tech(slow) $tech(fast)] {
  read_spef -corner $corner $build/final.spef
}

# The port budgets are set against the register nearest the mean clock
# arrival, which the sign-off tool's SDC procedures find on the built tree.
# The written SDC names that register's clock pin and reads without them.
set ::clock_tree_built 1
read_sdc $cfg(design,sdc_$mode)
write_sdc -no_timestamp $handoff/${top}_$mode.sdc

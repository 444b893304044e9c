# Setup and hold repair on the propagated clock, both corners loaded
source [file dirname [info script]]/common.tcl

read_db $build/stitch.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set_wire_rc -clock -layer $cfg(cts,wire_layer)

# Port budgets count from the registers' mean arrival once the tree is
# built, so the SDC is read with the tree in place
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Insertion delay at the registers: the latest arrival is the slow
# corner's and the earliest the fast corner's
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set clock_report [open $build/reports/cts_clock.txt w]
foreach {corner times} [list $tech(slow) $late $tech(fast) $early] {
  puts $clock_report [format "%s insertion delay at %d register clock pins: mean %.1f, least %.1f, most %.1f ps" \
    $corner [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $clock_report
report_clock_skew -scenes $tech(slow) -digits 1 >> $build/reports/cts_clock.txt
report_clock_skew -scenes $tech(fast) -digits 1 >> $build/reports/cts_clock.txt
puts [exec cat $build/reports/cts_clock.txt]
report_stage_timing cts_tree

repair_timing -setup -setup_margin $tech(margin,cts,setup) -repair_tns 100
repair_timing -hold -hold_margin $tech(margin,cts,hold) -setup_margin $tech(margin,cts,setup)

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing cts
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/cts_worst_paths.txt
report_checks -path_delay min -scenes $tech(fast) -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/cts_hold_paths.txt
report_design_area
write_db $build/cts.odb

# Placed timing at the slow corner for one mode, with the mode's SDC as sign-off reads it
source [file dirname [info script]]/common.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build/$stage.odb
read_corners $tech(slow)
read_sdc $cfg(design,sdc_$mode)
source $tech(rc)
estimate_parasitics -placement

set prefix $build/reports/${stage}_$mode
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $prefix.worst_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $prefix.paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $prefix.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
check_setup -verbose > $prefix.check_setup.txt

# WNS and TNS per clock: every clock is its own path group
set summary [open $prefix.summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $summary [format "%-6s %-12s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" \
    $mode $name [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] $total [llength $paths]]
}
set hold [find_timing_paths -path_delay min -group_path_count 1]
if {[llength $hold]} {
  puts $summary [format "%-6s %-12s worst hold %.1f ps (ideal clocks)" $mode all [get_property [lindex $hold 0] slack]]
}
close $summary
puts [exec cat $prefix.summary.txt]

# The top's south tap inputs routed again on their ports' columns, on the
# last ECO's routed database (top only, Makefile ECO_TAPS_LEVELS).
#
# The tap inputs enter on M7 at the die's south edge, two tracks apart,
# under the south slices, and reach their first load on the spine's south
# edge over 166 um of M7. The router moved most of those wires off their
# ports' tracks, with M6 jogs of up to 10 um to first loads that stood off
# their ports' columns, and packed them side by side: 30 first loads over the
# 320 ps slew limit at SS at sign-off (runs/029_slice_useful_skew.rst). Here
# each first load moves onto its port's column (flow/tap_columns.tcl, with
# the [eco_taps] settings), and only the nets on the moved cells' pins are
# routed again, among the kept wires (flow/eco_route.tcl). Routing every net
# of the top again after the same move did not converge, with or without the
# tracks between the ports closed (runs/030_tap_columns.rst).
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build/eco_trim.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

set movable {}
set tap_section eco_taps
source [file dirname [info script]]/tap_columns.tcl

# a moved cell counts as a new one: it is legalised with the others locked,
# and the nets on its pins are routed again
set moved 0
dict for {name flag} $moving {
  dict unset before $name
  incr moved
}
puts "eco_taps: $moved first loads to be legalised and their nets routed again"
eco_legalise_and_route eco_taps $before

set worst_shift 0.0
set off 0
foreach entry $south {
  lassign $entry port_x port_name iterms
  if {[llength $iterms] != 1} continue
  set pin_box [[lindex $iterms 0] getBBox]
  set shift [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $port_x) / double($dbu)}]
  set worst_shift [expr {max($worst_shift, $shift)}]
  if {$shift > 1.0} {
    incr off
  }
}
puts [format "eco_taps: routed, the first loads' input pins stand up to %.3f um from their port's track, %d more than 1 um" \
  $worst_shift $off]
report_design_area
write_db $build/eco_taps.odb

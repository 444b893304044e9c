# The top's tap inputs, routed again on their ports' tracks, after the
# timing ECO and ahead of the Vt ECO (top only, Makefile ECO_REROUTE_LEVELS).
#
# The tap inputs enter on M7 at the die's south edge, two tracks apart,
# under the south slices, and reach their first load, a hold or input
# buffer on the spine's south edge, over 166 um of M7. On the routed top the
# router moved most of these wires off their ports' tracks, with M6 jogs of
# up to 10 um in the die margin under the slices and on the spine's edge,
# to reach first loads that stood off their ports' columns, and packed them
# beside each other: 30 first loads over the 320 ps slew limit at SS at
# sign-off, worst 350.2 ps on tap1_data[174], whose port drove 49 fF
# (runs/029_slice_useful_skew.rst). Closing the M7 tracks between the ports
# after global routing kept the wires whose load stood on their port's
# column at 233 ps or less, and left the others to jog (trial in the same
# record). This stage therefore, on the timing ECO's extraction,
#  0. gives a net with a load over the slew limit at SS a stronger driver
#     (below), and moves a clock-slew buffer of the timing ECO whose input
#     is over the limit halfway to its driver;
#  0b. gives each slice's clock pin a driver of its own (below);
#  1. moves each south tap input's first load onto its port's column, on
#     the first free site on one of the spine's lowest rows whose input pin
#     falls within column_tolerance of the port's track;
#  2. where [eco_reroute] close_tracks is set, closes the M7 track between
#     each two neighbouring south ports that stand two tracks apart, over the
#     south slices, with a routing obstruction that stays in the database
#     for the later ECO stages;
#  3. routes every net again from its global routes, as flow/eco.tcl does.
source [file dirname [info script]]/common.tcl

read_db $build/eco.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set ::clock_tree_built 1
# SPEF ahead of the SDC, for the port budgets' reference registers (flow/common.tcl)
foreach corner [list $tech(slow) $tech(fast)] {
  read_spef -corner $corner $build/eco.spef
}
read_flow_sdc

proc reroute_setting {name default} {
  global cfg
  if {[info exists cfg(eco_reroute,$name)]} {
    return $cfg(eco_reroute,$name)
  }
  return $default
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitch]
set half [expr {[$m7 getWidth] / 2}]

# the nets made below get guides from the incremental global route
remove_fillers
global_route -start_incremental

# 0 and 0b: flow/weak_drivers.tcl, with the [eco_reroute] settings
set movable {}
set driver_section eco_reroute
source [file dirname [info script]]/weak_drivers.tcl

# 1. the first loads onto their ports' columns (flow/tap_columns.tcl)
set tap_section eco_reroute
source [file dirname [info script]]/tap_columns.tcl

# 2. the M7 tracks between neighbouring ports two tracks apart, over the
# south slices. With them closed the detailed router of this stage stood at
# 61 violations from its 12th pass to its 14th, the 14th alone running for
# 48 min, and was stopped after 1 h 53 min (runs/030_tap_columns.rst); the
# top leaves them open.
set blocked 0
for {set i 0} {[reroute_setting close_tracks 1] && $i < [llength $south] - 1} {incr i} {
  set a [lindex $south $i 0]
  set b [lindex $south [expr {$i + 1}] 0]
  if {$b - $a != 2 * $pitch} continue
  set centre [expr {$a + $pitch}]
  foreach box $slices {
    if {$centre > [$box xMin] && $centre < [$box xMax]} {
      odb::dbObstruction_create $block $m7 [expr {$centre - $half}] [$box yMin] [expr {$centre + $half}] [$box yMax]
      incr blocked
    }
  }
}
puts "eco_reroute: $blocked M7 tracks between south ports closed over the south slices"

# 3. The first loads stand on free sites already. Detailed placement
# legalises the resized, new and moved cells of step 0 with every other
# cell locked, first loads included, and every net is routed again from its
# guides.
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
# where each first load's input pin stands against its port's track now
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
puts [format "eco_reroute: after legalising, the first loads' input pins stand up to %.3f um from their port's track, %d more than 1 um" \
  $worst_shift $off]
global_route -end_incremental -congestion_report_file $build/reports/eco_reroute_congestion.rpt

set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_reroute: wires of $destroyed nets removed"

set fill_cells {}
foreach cell $tech(fill_cells) {
  foreach vt {L R SL} {
    lappend fill_cells [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

set_routing_layers -signal $cfg(route,bottom_layer)-$cfg(place,max_layer) \
  -clock $cfg(place,clock_min_layer)-$cfg(place,max_layer)
detailed_route -output_drc $build/reports/eco_reroute_drc.rpt -drc_report_iter_step 5 -verbose 1

if {![design_is_routed]} {
  error "eco_reroute: nets are left unrouted"
}
report_design_area
write_db $build/eco_reroute.odb

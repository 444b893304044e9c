# Timing ECO on the routed database: repair on extracted parasitics, then
# route only what changed
source [file dirname [info script]]/common.tcl

read_db $build/route.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set ::clock_tree_built 1
read_flow_sdc

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner [list $tech(slow) $tech(fast)] {
  read_spef -corner $corner $build/eco_before.spef
}
report_stage_timing eco_before

# Sign-off derates every path by 5% and limits slew to 320 ps. The first
# routed slice met timing here and missed setup by 68 ps, hold by 14 ps and
# the slew limit on 429 pins at sign-off, mostly on nets of 40 loads and
# more. This OpenROAD ignores set_timing_derate once corners are defined,
# so margins stand in for the derate: 180 endpoints had less than 80 ps of
# setup slack and 455 less than 15 ps of hold slack.
set setup_margin 80
set hold_margin 15
set_max_transition 200 [current_design]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_timing -setup -setup_margin $setup_margin

# Only new and resized cells move: everything else is locked while they
# are legalised
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

# nets that reach a new or resized cell lose their wires and are routed again
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $new_cells] new or resized cells, [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# fill goes back before routing, because its decaps carry M1 shapes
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
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
report_design_area
write_db $build/eco.odb

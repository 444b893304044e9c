# Fill, then detailed route
source [file dirname [info script]]/common.tcl

read_db $build/groute.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates

# Decap cells carry M1 shapes of their own. Placed before detailed routing,
# they are seen by the router, and every row is full for the DRC deck. Each
# gap takes a filler of its neighbours' Vt, so every Vt's fill is offered.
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
detailed_route -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
report_design_area
write_db $build/route.odb

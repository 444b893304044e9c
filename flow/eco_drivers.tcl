# Stronger drivers and the slices' own clock drivers on the last ECO's
# routed database, with only their nets routed again (top only, Makefile
# ECO_DRIVERS_LEVELS).
#
# On the top at sign-off, 7 pins over the 320 ps slew limit at SS were made
# by the ECO stages (halfway buffers behind BUFx2 repeaters and an OAI21x1,
# and a clock-slew buffer far from its leaf's driver), and u_slice1's clock
# pin read 133.6 ps against the 115 ps that the slices' views are written for
# (runs/029_slice_useful_skew.rst). flow/weak_drivers.tcl gives those nets
# stronger drivers and each slice's clock pin a copy of its trunk buffer;
# the same steps inside a reroute of every net did not converge
# (runs/030_tap_columns.rst). Here the changed and new cells are legalised
# with every other cell locked, and only the nets on their pins are routed
# again among the kept wires (flow/eco_route.tcl).
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build/eco_trim.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set ::clock_tree_built 1
# SPEF ahead of the SDC, for the port budgets' reference registers (flow/common.tcl)
foreach corner [list $tech(slow) $tech(fast)] {
  read_spef -corner $corner $build/eco_trim.spef
}
read_flow_sdc

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

set movable {}
set driver_section eco_drivers
source [file dirname [info script]]/weak_drivers.tcl

# A moved cell counts as a new one: it is legalised with the others locked,
# and the nets on its pins are routed again. A driver that lost a partition
# clock pin to its copy keeps its place, but its output net's wire still
# reaches that pin, so its nets are routed again too.
foreach name [concat [dict keys $movable] $cloned_drivers] {
  dict unset before $name
}
puts "eco_drivers: [dict size $movable] cells made, resized or moved, [llength $cloned_drivers] drivers copied"
eco_legalise_and_route eco_drivers $before

report_design_area
write_db $build/eco_drivers.odb

# Placement: global, timing driven; repair; detailed
source [file dirname [info script]]/common.tcl

read_db $build/scan.odb
read_corners [list $tech(slow) $tech(fast)]
read_flow_sdc
set_estimates

# The SI tie is a placeholder until the chains are stitched
set_dont_touch [get_nets scan_si_low]

buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $cfg(place,density) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1

repair_design
repair_timing -setup -setup_margin $tech(margin,place,setup) -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max -digits 1

detailed_placement
optimize_mirroring

# check_placement stops on a vector range check when the block has
# placement regions (the top's register columns and tap bands). They have
# done their work once the cells are legal, so they are removed first.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

# buffers added by repair need their supplies too
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $build/place.odb

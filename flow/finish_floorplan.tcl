# Floorplan: rows around the macros, taps and endcaps
source [file dirname [info script]]/common.tcl

read_db $build/floorplan_macros.odb
read_corners $tech(slow)

# Rows stop a halo short of every macro, and a row piece that would be
# shorter than min_row_width beside a macro is dropped, because it would
# hold a tap and little else.
set halo $cfg(macros,halo)
cut_rows -endcap_master $tech(tap_cell) -halo_width_x $halo -halo_width_y $halo \
  -row_min_width $cfg(macros,min_row_width)

tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell)

# One tie cell for each tie input, so that constants need no wires. The
# new ties stand on their loads' pins, some over macros: leave them
# unplaced for the global placer.
repair_tie_fanout [join $tech(tie_low) /]
repair_tie_fanout [join $tech(tie_high) /]
set tie_masters [list [lindex $tech(tie_low) 0] [lindex $tech(tie_high) 0]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} {
    $inst setPlacementStatus NONE
  }
}

report_design_area
write_db $build/floorplan.odb

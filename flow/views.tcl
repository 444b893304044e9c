# Abstract and timing views of a partition, one corner a session
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
set views $build/views
file mkdir $views

# Synthesis splits the ports into escaped names such as tap_data\[0\]. They
# are renamed to plain bus bits on a private copy before the timing
# network is built, so that both views carry buses, as the top's netlist
# connects them.
set private [odb::dbDatabase_create]
odb::read_db $private $build/$stage.odb
foreach bterm [[[$private getChip] getBlock] getBTerms] {
  set name [$bterm getName]
  set bit [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  if {$bit ne $name} {
    $bterm rename $bit
  }
}
odb::write_db $private $views/${top}_$corner.odb
odb::dbDatabase_destroy $private

read_db $views/${top}_$corner.odb
file delete $views/${top}_$corner.odb
read_corners [list $corner]

# The views are written from the functional SDC without its input driver.
# write_timing_model would count that cell into every arc, and the top
# puts its own drivers on these ports.
set source_sdc [open $cfg(design,sdc_func)]
set view_sdc [open $views/${top}_views.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_sdc $views/${top}_views.sdc

# The views' constraints are scalars taken at the clock input's slew. With an
# ideal clock input they read the tap inputs' hold 11 ps better at FF than
# the 95 ps that the top's tree delivers (runs/026_slice_view_clock_slew.rst),
# and flat timing read hold into the slices 17 to 27 ps worse than the top
# did through them. A level's [views] clock_slew gives the slew at its clock
# pins for each corner.
if {[info exists cfg(views,clock_slew)]} {
  set_input_transition [dict get $cfg(views,clock_slew) $corner] [get_ports $cfg(design,clocks)]
}

# Ideal clocks until the tree is built; a routed database brings its SPEF
source $tech(rc)
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name ${top}_[string toupper $corner] \
  $views/${top}_[string toupper $corner].lib

# One abstract serves every corner. Its M6 obstruction is left out, so that
# M6 shows only the supply pins: the top closes M6 over the block itself,
# and the global router closes M7 over any block that obstructs M6.
if {$corner eq $tech(slow)} {
  write_abstract_lef -bloat_occupied_layers $views/${top}_full.lef
  set full [open $views/${top}_full.lef]
  set abstract [open $views/$top.lef w]
  set in_obstruction 0
  set skip 0
  foreach line [split [read $full] \n] {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
      set skip 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
      set skip [expr {[lindex [string trim $line] 1] eq "M6"}]
    }
    if {!$skip} {
      puts $abstract $line
    }
  }
  close $full
  close $abstract
  file delete $views/${top}_full.lef
}

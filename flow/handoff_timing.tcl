# Timing model of the final database for the chip, one corner a session
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set models $build/models
file mkdir $models

read_db $build/final.odb
read_corners [list $corner]

# The model is written from the functional SDC without its input driver.
# write_timing_model would count that cell into every arc from an input,
# the clock ports included, and the chip puts its own drivers there.
set source_sdc [open $cfg(design,sdc_func)]
set model_sdc_name $build/${top}_model_$corner.sdc
set model_sdc [open $model_sdc_name w]
foreach line [split [read $source_sdc] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $source_sdc
close $model_sdc
read_sdc $model_sdc_name
file delete $model_sdc_name

read_spef $build/final.spef
set_propagated_clock [all_clocks]

set name ${top}_[string toupper $corner]
write_timing_model -scene $corner -library_name $name $models/$name.lib

# Abstract of the top's final database for the chip
source [file dirname [info script]]/common.tcl

set handoff $build/handoff
file mkdir $handoff
read_db $build/final.odb

# Every layer with a shape is closed over the whole block, except the
# supply pin layer. It holds nothing but the grid's straps, which are the
# supply pins, so the chip may route between them.
set pin_layer $cfg(pdn,pin_layer)
set tech_db [ord::get_db_tech]
if {[[$tech_db findLayer $pin_layer] getRoutingLevel] <= [[$tech_db findLayer $cfg(place,max_layer)] getRoutingLevel]} {
  error "handoff: signals may route on the supply pin layer $pin_layer, whose obstruction must then stay"
}
write_abstract_lef -bloat_occupied_layers $build/${top}_full.lef
set full [open $build/${top}_full.lef]
set abstract [open $handoff/$top.lef w]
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
    set skip [expr {[lindex [string trim $line] 1] eq $pin_layer}]
  }
  if {!$skip} {
    puts $abstract $line
  }
}
close $full
close $abstract
file delete $build/${top}_full.lef

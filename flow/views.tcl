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

set lib_path $views/${top}_[string toupper $corner].lib
write_timing_model -scene $corner -library_name ${top}_[string toupper $corner] $lib_path

# write_timing_model leaves the SDC's derates out of the setup and hold
# figures of the inputs (the same figures with and without them), so the
# top read the slice's own 5% of on-chip variation on neither the clock nor
# the data path inside: 19.2 ps of tap_channel[0]'s hold at FF
# (runs/026_slice_view_clock_slew.rst). Clock-to-output arcs are cell
# delays at the top, which its own derates cover. Each input's figures are
# therefore timed again here with the derates: input delay 0 and no
# uncertainty, hold = -slack and setup = period - slack. The same sums
# without the derates must first give the model's own figures.
proc view_check_arcs {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> name table]} {
      if {$table ne "scalar"} {
        error "views: $pin $type has a $table table, not a scalar"
      }
      set edge $name
    } elseif {$edge ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
      if {$type ni {setup_rising hold_rising}} {
        error "views: $pin has a $type constraint"
      }
      lappend arcs [list $index $pin $related $type $edge $value]
      set edge ""
    }
    incr index
  }
  return [list $lines $arcs]
}

proc view_check_figure {pin related type edge} {
  global data_inputs input_clock
  set clock [get_clocks -quiet $related]
  if {[llength $clock] != 1} {
    error "views: $related names no clock"
  }
  # every input counts from 0 ps at the edge of the arc's own clock
  if {$input_clock ne $related} {
    unset_input_delay $data_inputs
    set_input_delay 0 -clock $clock $data_inputs
    set input_clock $related
  }
  set delay [expr {$type eq "hold_rising" ? "min" : "max"}]
  global port_of
  if {![dict exists $port_of $pin]} {
    error "views: the model's pin $pin is no input of the design"
  }
  # the worst slack through the port for that edge of the data
  set worst [get_property [dict get $port_of $pin] slack_${delay}_$edge]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    set worst ""
  }
  if {$worst eq ""} {
    error "views: no $delay path from $pin ($edge)"
  }
  if {$type eq "hold_rising"} {
    return [expr {-$worst}]
  }
  return [expr {[get_property $clock period] - $worst}]
}

# A level's [views] derated_checks turns this on. On the slice every figure
# matches the model's without derates. On the top core_rst_n's setup read
# 120.1 ps against the model's -247.3 ps at FF, through the port and also into
# registers only, so the top's views keep the model's figures
# (doc/integration.rst).
if {[info exists cfg(views,derated_checks)] && $cfg(views,derated_checks)} {
  lassign [view_check_arcs $lib_path] lib_lines arcs
  set data_inputs {}
  set port_of {}
  foreach port [all_inputs] {
    dict set port_of [get_full_name $port] $port
    if {[get_full_name $port] ni $cfg(design,clocks)} {
      lappend data_inputs $port
    }
  }
  set_clock_uncertainty 0 [all_clocks]
  set input_clock ""
  set arcs [lsort -index 2 $arcs]
  set derates {}
  foreach line [split [exec cat $views/${top}_views.sdc] \n] {
    if {[string match "set_timing_derate *" [string trim $line]]} {
      lappend derates $line
    }
  }
  if {![llength $derates]} {
    error "views: $views/${top}_views.sdc sets no derate"
  }
  unset_timing_derate
  set worst_match 0.0
  set worst_arc ""
  foreach arc $arcs {
    lassign $arc index pin related type edge value
    set figure [view_check_figure $pin $related $type $edge]
    if {abs($figure - $value) >= $worst_match} {
      set worst_match [expr {abs($figure - $value)}]
      set worst_arc "$pin $type $edge against $related: [format %.3f $figure] ps, the model's $value"
    }
  }
  if {$worst_match > 0.05} {
    error "views: without derates the figures differ from the model's by up to [format %.3f $worst_match] ps ($worst_arc)"
  }
  foreach line $derates {
    eval $line
  }
  set moved {}
  foreach arc $arcs {
    lassign $arc index pin related type edge value
    set figure [view_check_figure $pin $related $type $edge]
    lset lib_lines $index [regsub {"[-0-9.eE+]+"} [lindex $lib_lines $index] [format {"%.5f"} $figure]]
    dict lappend moved $type [expr {$figure - $value}]
  }
  set handle [open $lib_path w]
  puts -nonewline $handle [join $lib_lines \n]
  close $handle
  dict for {type shifts} $moved {
    puts [format "views: %s %s, %d figures with derates, %+.1f to %+.1f ps from the model's" $corner \
      $type [llength $shifts] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  }
  puts [format "views: %s without derates the figures match the model's within %.3f ps" $corner $worst_match]
}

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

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

# 0. Weak drivers. eco_fix splits a net with a load over the limit with a
# buffer halfway and leaves its driver: at sign-off the halfway buffers'
# inputs read up to 514.8 ps behind BUFx2 wire repeaters and 431.9 ps behind
# an OAI21x1 (runs/029_slice_useful_skew.rst). Here such a net's driver, a
# buffer or inverter under driver_size, takes that size in its Vt; a logic
# gate gets a driver_buffer beside it that drives the net's loads. The
# timing ECO's clock-slew buffers stand at their clock pins' centroid, and
# one stood 178 um from its leaf's driver with 367.5 ps at its input in that
# run; such a buffer moves halfway to its driver.
set max_transition [reroute_setting max_transition 280]
set driver_size [reroute_setting driver_size 6]
set driver_buffer [reroute_setting driver_buffer BUFx6f_ASAP7_75t_L]
set movable {}
set resized 0
set buffered 0
set clock_moved 0
set new_buffers 0
foreach net [get_nets *] {
  set loads {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {![$pin is_top_level_port]} {
      lappend loads $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= $max_transition} continue
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {![$pin is_top_level_port]} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} continue
  set driver_iterm [sta::sta_to_db_pin [lindex $drivers 0]]
  set driver_inst [$driver_iterm getInst]
  set master [[$driver_inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master]} continue
  set driver_name [$driver_inst getName]
  lassign [$driver_inst getLocation] dx dy
  set clock_net [expr {[string match clk* $driver_name] || [string match *clkbuf* $driver_name]}]
  foreach pin $loads {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match clk* [$inst getName]]} {
      set clock_net 1
    }
    if {[string match clkbuf_eco_slew_* [$inst getName]] && [get_property $pin slew_max] > $max_transition} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
      $inst setPlacementStatus PLACED
      dict set movable [$inst getName] 1
      incr clock_moved
      puts [format "eco_reroute: %s read %.1f ps at its input, moved halfway to %s" [$inst getName] \
        [get_property $pin slew_max] $driver_name]
    }
  }
  if {$clock_net} continue
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
  if {[regexp {^(BUF|INV)x(\d+)f?_} $master -> kind drive]} {
    if {$drive >= $driver_size} continue
    set size [expr {$kind eq "BUF" ? [regsub {_L$} $driver_buffer _$vt] : "INVx${driver_size}_ASAP7_75t_$vt"}]
    if {[[ord::get_db] findMaster $size] eq "NULL"} {
      error "eco_reroute: no cell $size for $driver_name"
    }
    replace_cell $driver_name $size
    dict set movable $driver_name 1
    incr resized
    puts [format "eco_reroute: %s drives %s at %.1f ps, %s -> %s" $driver_name [get_full_name $net] $worst $master $size]
  } else {
    set cell [regsub {_L$} $driver_buffer _$vt]
    set name "eco_reroute_drv_$new_buffers"
    insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $loads -buffer_name $name
    set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    if {![string match "$name*" [$buffer getName]]} {
      error "eco_reroute: [get_full_name [lindex $loads 0]] is driven by [$buffer getName] after insert_buffer"
    }
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    dict set movable [$buffer getName] 1
    incr new_buffers
    incr buffered
    puts [format "eco_reroute: %s (%s) drives %s at %.1f ps, buffer %s beside it" $driver_name $master \
      [get_full_name $net] $worst [$buffer getName]]
  }
}
puts "eco_reroute: $resized drivers resized, $buffered buffers beside logic drivers, $clock_moved clock-slew buffers moved"

# 0b. Slices' clock pins. Each trunk buffer of core_clk drives the clock pins
# of a south and a north slice, 16.7 fF each, and u_slice1's read 133.6 ps
# at SS on the top's tree against the 115 ps that the slices' views are
# written for (runs/029_slice_useful_skew.rst). A partition clock pin that
# shares its net with another partition's gets a copy of the net's driver,
# beside it and on the same input net, so that each pin has a driver of its
# own at the same depth of the tree.
set cloned 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set partition_pins {}
    set driver_iterm ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_iterm $other
      } elseif {[[[$other getInst] getMaster] isBlock]} {
        lappend partition_pins $other
      }
    }
    if {[llength $partition_pins] < 2 || $driver_iterm eq "" || [lindex $partition_pins 0] eq $iterm} continue
    set driver [$driver_iterm getInst]
    set input_iterm ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set input_iterm $pin
      }
    }
    set name "[$driver getName]_[$inst getName]"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    lassign [$driver getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$net getName]_[$inst getName]"]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [[$input_iterm getMTerm] getName]] connect [$input_iterm getNet]
    [$copy findITerm [[$driver_iterm getMTerm] getName]] connect $copy_net
    $iterm disconnect
    $iterm connect $copy_net
    dict set movable $name 1
    incr cloned
    puts "eco_reroute: [$inst getName]/[[$iterm getMTerm] getName] shared [$net getName] with [expr {[llength $partition_pins] - 1}] other partition pins; driven now by $name ([[$driver getMaster] getName])"
  }
}
puts "eco_reroute: $cloned partition clock pins given a driver of their own"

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

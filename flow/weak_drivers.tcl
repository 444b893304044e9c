# Stronger drivers for nets over the slew limit and a driver of its own for
# each partition clock pin, sourced by flow/eco_reroute.tcl and
# flow/eco_drivers.tcl after fill is removed and incremental global routing
# has started, with the stage's extraction and SDC read. The caller sets
# driver_section (its settings' section), block and movable, a dict of the
# cells that it has changed itself; this file adds the cells that it
# resizes, makes or moves to movable, and leaves cloned_drivers, the
# drivers whose output nets lost a partition clock pin to a copy.
proc driver_setting {name default} {
  global cfg driver_section
  if {[info exists cfg($driver_section,$name)]} {
    return $cfg($driver_section,$name)
  }
  return $default
}

# 0. Weak drivers. eco_fix splits a net with a load over the limit with a
# buffer halfway and leaves its driver: at sign-off the halfway buffers'
# inputs read up to 514.8 ps behind BUFx2 wire repeaters and 431.9 ps behind
# an OAI21x1 (runs/029_slice_useful_skew.rst). Here such a net's driver, a
# buffer or inverter under driver_size, takes that size in its Vt; a logic
# gate gets a driver_buffer beside it that drives the net's loads. The
# timing ECO's clock-slew buffers stand at their clock pins' centroid, and
# one stood 178 um from its leaf's driver with 367.5 ps at its input in that
# run; such a buffer moves halfway to its driver.
set max_transition [driver_setting max_transition 280]
set driver_size [driver_setting driver_size 6]
set driver_buffer [driver_setting driver_buffer BUFx6f_ASAP7_75t_L]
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
      puts [format "$driver_section: %s read %.1f ps at its input, moved halfway to %s" [$inst getName] \
        [get_property $pin slew_max] $driver_name]
    }
  }
  if {$clock_net} continue
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
  if {[regexp {^(BUF|INV)x(\d+)f?_} $master -> kind drive]} {
    if {$drive >= $driver_size} continue
    set size [expr {$kind eq "BUF" ? [regsub {_L$} $driver_buffer _$vt] : "INVx${driver_size}_ASAP7_75t_$vt"}]
    if {[[ord::get_db] findMaster $size] eq "NULL"} {
      error "$driver_section: no cell $size for $driver_name"
    }
    replace_cell $driver_name $size
    dict set movable $driver_name 1
    incr resized
    puts [format "$driver_section: %s drives %s at %.1f ps, %s -> %s" $driver_name [get_full_name $net] $worst $master $size]
  } else {
    set cell [regsub {_L$} $driver_buffer _$vt]
    set name "${driver_section}_drv_$new_buffers"
    insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $loads -buffer_name $name
    set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    if {![string match "$name*" [$buffer getName]]} {
      error "$driver_section: [get_full_name [lindex $loads 0]] is driven by [$buffer getName] after insert_buffer"
    }
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    dict set movable [$buffer getName] 1
    incr new_buffers
    incr buffered
    puts [format "$driver_section: %s (%s) drives %s at %.1f ps, buffer %s beside it" $driver_name $master \
      [get_full_name $net] $worst [$buffer getName]]
  }
}
puts "$driver_section: $resized drivers resized, $buffered buffers beside logic drivers, $clock_moved clock-slew buffers moved"

# 0b. Slices' clock pins. Each trunk buffer of core_clk drives the clock pins
# of a south and a north slice, 16.7 fF each, and u_slice1's read 133.6 ps
# at SS on the top's tree against the 115 ps that the slices' views are
# written for (runs/029_slice_useful_skew.rst). A partition clock pin that
# shares its net with another partition's gets a copy of the net's driver,
# beside it and on the same input net, so that each pin has a driver of its
# own at the same depth of the tree.
set cloned 0
set cloned_drivers {}
set partition_masters [driver_setting partition_masters *]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $partition_masters [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set partition_pins {}
    set driver_iterm ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_iterm $other
      } elseif {[[[$other getInst] getMaster] isBlock]
                && [string match $partition_masters [[[$other getInst] getMaster] getName]]} {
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
    lappend cloned_drivers [$driver getName]
    incr cloned
    puts "$driver_section: [$inst getName]/[[$iterm getMTerm] getName] shared [$net getName] with [expr {[llength $partition_pins] - 1}] other partition pins; driven now by $name ([[$driver getMaster] getName])"
  }
}
puts "$driver_section: $cloned partition clock pins given a driver of their own"


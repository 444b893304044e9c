# Last touch on the routed top. Cells on paths under the setup margin move
# to the faster Vt of the same footprint, and cells on hold misses to the
# slower one where their setup allows, which moves no wire. A hold miss that
# no swap reaches gets a hold buffer beside its register, and only its nets
# are routed again: after the port skew ECO one tap input missed hold by
# 4.5 ps at SS through two cells already at the slowest Vt
# (runs/025_bank_port_skew_eco.rst).
source [file dirname [info script]]/common.tcl

read_db $build/eco_fix.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set ::clock_tree_built 1
# SPEF ahead of the SDC, for the port budgets' reference registers (flow/common.tcl)
foreach corner [list $tech(slow) $tech(fast)] {
  read_spef -corner $corner $build/eco_fix.spef
}
read_flow_sdc
apply_shift_reset_budgets
report_stage_timing eco_trim_before

proc swap_vt {name direction} {
  set order {_L _R _SL}
  if {$direction eq "slower"} {
    set order [lreverse $order]
  }
  foreach {from to} [list {*}[lrange $order 0 1] {*}[lrange $order 1 2]] {
    if {[string match "*_ASAP7_75t$from" $name]} {
      return [regsub "$from\$" $name $to]
    }
  }
  return ""
}

# data path cells only: registers and the clock tree keep their cells
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || [regexp {^(clk|delaybuf)} [get_full_name $cell]]
          || [get_property $cell is_macro]} {
        continue
      }
      dict set cells [get_full_name $cell] $cell
    }
  }
  return $cells
}

proc cell_setup_slack {cell} {
  global tech
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set paths [find_timing_paths -through $pin -path_delay max -scenes $tech(slow)]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Setup
set margin $cfg(eco_trim,setup_margin)
set faster 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes $tech(slow) -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin]
  set this_round 0
  dict for {name cell} [path_cells $paths] {
    set target [swap_vt [get_property $cell ref_name] faster]
    if {$target ne "" && [[ord::get_db] findMaster $target] ne "NULL"} {
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      incr this_round
    }
  }
  incr faster $this_round
  puts [format "eco_trim: round %d, %d paths under %.0f ps of setup, %d cells to a faster Vt" \
    $round [llength $paths] $margin $this_round]
  if {!$this_round} {
    break
  }
}

# Hold, at both corners; a cell moves only while its own setup slack stays
# above the margin
set hold_margin $cfg(eco_trim,hold_margin)
set slower 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  set this_round 0
  dict for {name cell} [path_cells $paths] {
    set master [get_property $cell ref_name]
    set target [swap_vt $master slower]
    if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    if {[cell_setup_slack $cell] < $margin} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr this_round
  }
  incr slower $this_round
  puts [format "eco_trim: round %d, %d paths under %.0f ps of hold, %d cells to a slower Vt" \
    $round [llength $paths] $hold_margin $this_round]
  if {!$this_round} {
    break
  }
}
puts "eco_trim: $faster cells to a faster Vt, $slower to a slower one"

# Hold misses that no swap reached get a hold buffer beside their register,
# and only the nets that those touch are routed again
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  lappend misses [get_property $path endpoint] [get_property $path slack]
}
if {[llength $misses]} {
  remove_fillers
  global_route -start_incremental
  set count 0
  foreach {endpoint slack} $misses {
    set name "eco_trim_hold_$count"
    insert_buffer -buffer_cell $tech(hold_buffer) -net [get_full_name [get_nets -of_objects $endpoint]] \
      -load_pins [list $endpoint] -buffer_name $name
    set buffer [[[[sta::sta_to_db_pin $endpoint] getNet] getFirstOutput] getInst]
    if {![string match "$name*" [$buffer getName]]} {
      error "eco_trim: [get_full_name $endpoint] is driven by [$buffer getName] after insert_buffer"
    }
    $buffer setLocation {*}[[[sta::sta_to_db_pin $endpoint] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "eco_trim: hold %.1f ps at %s, buffer %s" $slack \
      [get_full_name $endpoint] [$buffer getName]]
    incr count
  }

  # Only new and resized cells move: everything else is locked while they
  # are legalised
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The wires of every net with a pin on a new or resized cell go; the others stay
  set touched {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_trim: [llength $new_cells] new or resized cells, wires of [dict size $touched] nets removed"
  global_route -end_incremental -congestion_report_file $build/reports/eco_trim_congestion.rpt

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
  # An untouched pin can be left without an access point among the kept wires
  # (DRT-1231); its net's wires go too, and the router runs again.
  # The error that reaches Tcl is only the message's number, so the router's
  # output is kept to find the pin.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/eco_trim_drc.rpt -drc_report_iter_step 5 \
        -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} "$message\n$output" -> pin_name]} {
      error "eco_trim: detailed_route stopped: $message"
    }
    # the database keeps a register's escaped brackets in some names only
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set pin_name [string map {"\\" ""} $pin_name]
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "eco_trim: detailed_route stopped on $pin_name, which names no instance: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_trim: attempt $attempt stopped at $pin_name without an access point; wires of [$net getName] removed"
  }

  if {![design_is_routed]} {
    error "eco_trim: nets are left unrouted"
  }
}

report_stage_timing eco_trim
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/eco_trim_worst_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/eco_trim_hold_paths.txt
write_db $build/eco_trim.odb

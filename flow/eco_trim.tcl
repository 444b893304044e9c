# Last touch on the routed top. Cells on paths under the setup margin move
# to the faster Vt of the same footprint, and cells on hold misses to the
# slower one where their setup allows, which moves no wire. A hold miss that
# no swap reaches gets a hold buffer beside its register, and only its nets
# are routed again: after the port skew ECO one tap input missed hold by
# 4.5 ps at SS through two cells already at the slowest Vt
# (runs/025_bank_port_skew_eco.rst).
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_route.tcl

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

  eco_legalise_and_route eco_trim $before
}

report_stage_timing eco_trim
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/eco_trim_worst_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/eco_trim_hold_paths.txt
write_db $build/eco_trim.odb

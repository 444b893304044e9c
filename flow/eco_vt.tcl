# Setup ECO on the routed database without new wires: cells on the failing
# paths move to the faster Vt of the same footprint, which keeps every pin
# and every wire where it is. Routing every net again after the repair stage
# moved the slice's worst paths by 80 ps (runs/019_slice_closure.rst), and a
# second repair would move them again.
source [file dirname [info script]]/common.tcl

# the timing ECO's database, or at the top the one whose tap inputs were
# routed again after it (Makefile ECO_VT_FROM)
set from_stage $::env(ECO_VT_FROM)
read_db $build/$from_stage.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set ::clock_tree_built 1
# SPEF ahead of the SDC, for the port budgets' reference registers (flow/common.tcl)
foreach corner [list $tech(slow) $tech(fast)] {
  read_spef -corner $corner $build/$from_stage.spef
}
read_flow_sdc
report_stage_timing eco_vt_before

# faster flavour of each cell, by the kit's suffix
proc faster {name} {
  foreach {from to} {_R _SL _L _R} {
    if {[string match "*_ASAP7_75t$from" $name]} {
      return [regsub "$from\$" $name $to]
    }
  }
  return ""
}

set margin $cfg(eco_vt,setup_margin)
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes $tech(slow) -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  set cells {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      # registers and the clock tree keep their cells, and so their skew
      if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || [regexp {^(clk|delaybuf)} [get_full_name $cell]]} {
        continue
      }
      dict set cells [get_full_name $cell] $cell
    }
  }
  set this_round 0
  dict for {name cell} $cells {
    set master [get_property $cell ref_name]
    set target [faster $master]
    if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    incr this_round
  }
  incr swapped $this_round
  puts [format "eco_vt: round %d, %d paths under %.0f ps, %d cells to a faster Vt" \
    $round [llength $paths] $margin $this_round]
  if {!$this_round} {
    break
  }
}
puts "eco_vt: $swapped cells to a faster Vt"

report_stage_timing eco_vt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/eco_vt_worst_paths.txt
write_db $build/eco_vt.odb

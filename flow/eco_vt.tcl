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

# Cells of the paths under margin at SS (from the input ports only where
# inputs is 1) move to a faster Vt, in rounds
proc swap_paths {margin inputs label} {
  global tech
  set swapped 0
  for {set round 0} {$round < 8} {incr round} {
    if {$inputs} {
      set paths [find_timing_paths -from [all_inputs] -path_delay max -scenes $tech(slow) -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]
    } else {
      set paths [find_timing_paths -path_delay max -scenes $tech(slow) -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]
    }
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
    puts [format "eco_vt: round %d, %d %s under %.0f ps, %d cells to a faster Vt" \
      $round [llength $paths] $label $margin $this_round]
    if {!$this_round} {
      break
    }
  }
  return $swapped
}

set margin $cfg(eco_vt,setup_margin)
set swapped [swap_paths $margin 0 paths]
# A hierarchy timed flat counts each input's budget from the mean clock
# arrival over every register of the block, the slices' included, which the
# top's own sessions do not see: scan_in[1] read +26.1 ps at the top's
# sign-off and -7.6 ps flat, against a reference register clocked 33.6 ps
# later (runs/029_slice_useful_skew.rst). Where [eco_vt] input_margin is
# set, the paths from the input ports are held to it as well.
if {[info exists cfg(eco_vt,input_margin)]} {
  incr swapped [swap_paths $cfg(eco_vt,input_margin) 1 "paths from input ports"]
}
puts "eco_vt: $swapped cells to a faster Vt"

report_stage_timing eco_vt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/eco_vt_worst_paths.txt
write_db $build/eco_vt.odb

# Settings, kit and corners for every OpenROAD stage
set build $::env(BUILD_DIR)
source $build/settings.tcl
source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/margins.tcl
set top $cfg(design,top)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# The kit's cells carry timing groups on output pins, which OpenSTA skips
suppress_message STA 1212

# Hardened partitions are read from the views in their own build
set partitions {}
if {[info exists cfg(design,partitions)]} {
  set partitions $cfg(design,partitions)
}

proc partition_view {partition suffix} {
  global build
  return [file dirname $build]/$partition/views/$partition$suffix
}

proc read_kit {} {
  global tech partitions
  read_lef $tech(tech_lef)
  foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
  }
  foreach partition $partitions {
    read_lef [partition_view $partition .lef]
  }
}

# Cells are read ahead of the SRAM views in every corner, so that the
# session keeps the cells' ps and fF.
proc read_corners {corners} {
  global tech partitions
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $tech(libs,$corner) {
      read_liberty -corner $corner $lib
    }
    foreach partition $partitions {
      read_liberty -corner $corner [partition_view $partition _[string toupper $corner].lib]
    }
  }
}

proc set_estimates {} {
  global tech cfg
  source $tech(rc)
  set_routing_layers -signal $cfg(place,min_layer)-$cfg(place,max_layer) \
    -clock $cfg(place,clock_min_layer)-$cfg(place,max_layer)
  set_dont_use $tech(dont_use)
}

# The extraction rules leave every cut at 0 ohm. Each cut layer gets the
# kit's resistance first, as sign-off's own extraction does.
proc extract_routed {spef} {
  global tech
  foreach {layer ohms} $tech(via_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner [list $tech(slow) $tech(fast)] {
    read_spef -corner $corner $spef
  }
}

# The flow leaves scan_en and test_mode free, so that the scan and test
# paths are timed and repaired with the functional ones. On a routed
# database the SPEF is read first: at_mean_arrival picks each port budget's
# reference register from the clock arrivals when the SDC is read, and with
# the SDC read ahead of the SPEF the top's final report took a register
# clocked 14 ps later at FF than sign-off's, and read the tap inputs' hold
# 14 ps better (runs/021_bank_eco_signoff.rst).
proc read_flow_sdc {} {
  global cfg
  read_sdc $cfg(design,sdc_func)
  unset_case_analysis [get_ports $cfg(scan,enable)]
  unset_case_analysis [get_ports test_mode]
}

# The functional SDC leaves the reset pins out of hold, and the flow reads
# only that SDC. Scan shift times them into their synchronisers with 0 ps
# at the clock's mean arrival, which the top missed by 57.2 ps at FF on
# fabric_rst_n (runs/014_bank_route_signoff.rst). The ECO stages give the
# pins listed in the level's [eco] shift_reset_inputs that budget, each only
# into the registers of its own synchroniser: those are outside the chains,
# and scan shift holds scan_en at 1, so the pin reaches no other register's
# data input there. The flow leaves scan_en and test_mode free, and would
# otherwise time the pin into every register behind the test-mode bypass,
# paths that sign-off never sees.
proc apply_shift_reset_budgets {} {
  global cfg
  if {![info exists cfg(eco,shift_reset_inputs)]} {
    return
  }
  foreach {port clock synchroniser} $cfg(eco,shift_reset_inputs) {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    set others {}
    set kept 0
    foreach cell [all_registers -cells] {
      if {[string match $synchroniser [get_full_name $cell]]} {
        incr kept
      } else {
        lappend others $cell
      }
    }
    if {$kept == 0} {
      error "no register matches $synchroniser for $port"
    }
    set_false_path -hold -from [get_ports $port] -to $others
    puts "$port hold-timed into $kept registers of $synchroniser"
  }
}

# Setup at the slow corner and hold at each corner, into the log and
# reports/STAGE_timing.txt
proc report_stage_timing {stage} {
  global build tech
  set lines {}
  foreach {corner delay} [list $tech(slow) max $tech(slow) min $tech(fast) min] {
    # a path object lives only until the next search
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
      -group_path_count 1] 0] slack]
    set failing [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    lappend lines [format "%-8s %-3s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
      $stage $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total [llength $failing]]
  }
  set summary [open $build/reports/${stage}_timing.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}

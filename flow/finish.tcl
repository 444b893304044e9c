# Final database, DEF, netlist and SPEF, and timing on extracted parasitics
source [file dirname [info script]]/common.tcl

# Port bits get plain bus names (tap_data[0] rather than tap_data\[0\]), so
# that the netlist, DEF and SPEF carry the RTL's buses, as the views do. The
# renaming is done on a private copy before the timing network is built:
# renamed in place, the SPEF reader crashed on the ports.
set private [odb::dbDatabase_create]
# the routed database, or the ECO's where the level has one (Makefile)
odb::read_db $private $build/$::env(FINAL_FROM).odb
foreach bterm [[[$private getChip] getBlock] getBTerms] {
  set name [$bterm getName]
  set bit [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  if {$bit ne $name} {
    set net [$bterm getNet]
    $bterm rename $bit
    if {$net ne "NULL" && [$net getName] eq $name} {
      $net rename $bit
    }
  }
}
odb::write_db $private $build/final_named.odb
odb::dbDatabase_destroy $private
read_db $build/final_named.odb
file delete $build/final_named.odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set ::clock_tree_built 1

global_connect
check_placement -verbose

# Database and DEF go out ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# each corner reads the SPEF itself, so that hold at the fast corner is exact
extract_routed $build/final.spef
# SPEF ahead of the SDC, for the port budgets' reference registers (flow/common.tcl)
read_flow_sdc
# The reset pins' shift budgets, as in the ECO stages: without them the
# top's report timed fabric_rst_n through the reset synchroniser's test-mode
# bypass, which sign-off's functional mode holds off, and read -18.4 ps
# where the ECO stages read +44.8 ps (runs/025_bank_port_skew_eco.rst)
apply_shift_reset_budgets
report_stage_timing final
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/final_worst_paths.txt
report_checks -path_delay min -scenes $tech(fast) -group_path_count 10 -endpoint_path_count 1 -format end \
  > $build/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt

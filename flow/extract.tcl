# Extraction of a routed database into a SPEF, in a session of its own:
# extract_parasitics rewrites the wires that it measures, so the database
# is never written back
source [file dirname [info script]]/common.tcl

read_db $build/$::env(STAGE).odb
read_corners [list $tech(slow) $tech(fast)]
set_estimates
set ::clock_tree_built 1
# SPEF ahead of the SDC, for the port budgets' reference registers (flow/common.tcl)
extract_routed $build/$::env(STAGE).spef
read_flow_sdc
report_stage_timing $::env(STAGE)_extracted

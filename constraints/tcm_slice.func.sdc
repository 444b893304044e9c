# tcm_slice, functional mode. Times in ps, loads in fF.
#
# Port budgets. The slice sits beside the spine, and the top registers every
# signal that enters or leaves it.
#   tap_*         the top's second tap register stands beside the slice pins:
#                 clock-to-output 60 + port buffer and wire 40 + skew between
#                 the two trees 50 = 150 outside, 820 left inside
#   host_*, snap_req, snap_channel, core_rst_n, scan_in
#                 launched in the spine logic up to 200 um away: clock-to-output
#                 60 + repeated wire on M6/M7 about 200 + skew 50, rounded to
#                 400 outside, 570 left inside
#   host_*, snap_*, alarm_*, scan_out (outputs)
#                 captured in the spine: wire 200 + setup 30 + skew 50 + a
#                 little logic ahead of the register, rounded to 400 outside
# Hold is checked from the nearest edge with no credit for the wire (min 0).

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift and test are off in this mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates pass their enable and the reset bypass is closed in this mode
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Nets of 40 loads and more carried most of the first routed slice's 429
# pins over the 320 ps slew limit, so design repair splits them earlier
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set tap_inputs [get_ports tap_*]
set_input_delay {*}$outside -max 150 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs

set spine_inputs [get_ports {host_req host_write host_addr* host_wdata* host_wstrb* snap_req snap_channel* core_rst_n scan_in*}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports {host_ack host_rdata* host_error host_clearing snap_ack snap_rdata* alarm_* scan_out*}]
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# tcm_bank, functional mode. Times in ps, loads in fF.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# The chip divides core_clk by two and delivers the result on its own port
# with rising edges aligned to every other core_clk edge, so it is declared
# on the port with no group against core_clk and every path between the two
# is timed as synchronous.
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# The two ports may be up to 20 ps apart, which adds to the uncertainty of
# every path between the clocks, in both directions.
set_clock_uncertainty -setup 80 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 80 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# fabric_clk
# No clock group is declared. The through bus is the only fabric_clk logic
# and never meets core_clk or cfg_clk logic, so no path runs between them,
# and a group would hide one that appeared by mistake.
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan shift and test are off in this mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates pass their enable and the reset synchronisers are in use
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

set core [at_mean_arrival core_clk]
set tap_inputs [get_ports tap*]
set_input_delay {*}$core -max 400 $tap_inputs
set_input_delay {*}$core -min 0 $tap_inputs
set_input_delay {*}$core -max 500 [get_ports second_tick]
set_input_delay {*}$core -min 0 [get_ports second_tick]

set config [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$config -max 900 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 900 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs
set_output_delay {*}$config -max 500 [get_ports irq]
set_output_delay {*}$config -min 0 [get_ports irq]

set fabric [at_mean_arrival fabric_clk]
# scan ports, each against the clock of its chain. The top's own chains
# stay in one clock domain, and the stitching gives the domains chains in
# proportion to their flops in the order cfg_clk, core_clk, fabric_clk
# (213, 3,701 and 1,922 flops: chain 0, chains 1 to 4 and chains 5 to 7).
# Chains 8 to 39 are the slices' own, on core_clk.
foreach {reference first last} [list $config 0 0 $core 1 4 $fabric 5 7 $core 8 39] {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$reference -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# No logic on the chip samples a scan output in functional mode. The tester
# reads them only in scan shift, which the shift constraints time, so their
# setup is not checked here. The output delays stay, so that every scan
# output keeps its clock and its hold check.
set_false_path -setup -to [get_ports scan_out*]

# Chains 8 to 39 enter the slices at their scan_in pins. Inside the slice
# each of these pins reaches only the scan input (SI) of scan flops, through
# buffers, and each of those flops takes its scan enable (SE) from the
# slice's scan_en pin, through buffers (scripts/check_scan_inputs.py on the
# slice's final netlist). This mode holds scan_en at 0, so no register
# captures a scan input, and the slice's timing view, which has no
# condition on scan_en, would otherwise time its setup. Hold stays checked.
set_false_path -setup -through [get_pins u_slice*/scan_in*]

set_input_delay {*}$fabric -max 550 [get_ports through_in*]
set_input_delay {*}$fabric -min 0 [get_ports through_in*]
set_output_delay {*}$fabric -max 550 [get_ports through_out*]
set_output_delay {*}$fabric -min 0 [get_ports through_out*]

# resets
# Each reset pin is asynchronous to its clock and enters a two-stage
# synchroniser. Bound the wire to the first stage to one period of its
# clock and leave out the hold check, which a synchroniser does not need.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n] -comment "wire of an asynchronous reset into its synchroniser"
set_false_path -hold -from [get_ports core_rst_n] -comment "asynchronous reset into a synchroniser needs no hold"
set_max_delay -ignore_clock_latency 2000 -from [get_ports cfg_rst_n] -comment "wire of an asynchronous reset into its synchroniser"
set_false_path -hold -from [get_ports cfg_rst_n] -comment "asynchronous reset into a synchroniser needs no hold"
set_max_delay -ignore_clock_latency 1000 -from [get_ports fabric_rst_n] -comment "wire of an asynchronous reset into its synchroniser"
set_false_path -hold -from [get_ports fabric_rst_n] -comment "asynchronous reset into a synchroniser needs no hold"

# Chip clocks at the block's pins, with nothing outside the block, so that
# a path's slack is what the block leaves to the chip
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
set_propagated_clock [all_clocks]

set_input_delay -clock core_clk 0 [get_ports {tap* second_tick}]
set_input_delay -clock cfg_clk 0 [get_ports -filter "direction == input" axi_*]
set_output_delay -clock cfg_clk 0 [get_ports -filter "direction == output" {axi_* irq}]
set_input_delay -clock fabric_clk 0 [get_ports through_in*]
set_output_delay -clock fabric_clk 0 [get_ports through_out*]

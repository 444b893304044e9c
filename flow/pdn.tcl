# Power grid: M1/M2 rails, M5 and M6 straps, supply pins on M6
source [file dirname [info script]]/common.tcl

read_db $build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells; the M6 straps become the block's pins, which the top
# reaches from above
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $cfg(pdn,m5_width) -spacing $cfg(pdn,m5_spacing) \
  -pitch $cfg(pdn,m5_pitch) -offset $cfg(pdn,m5_offset)
add_pdn_stripe -grid core -layer M6 -width $cfg(pdn,m6_width) -spacing $cfg(pdn,m6_spacing) \
  -pitch $cfg(pdn,m6_pitch) -offset $cfg(pdn,m6_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb

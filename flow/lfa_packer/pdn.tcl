# Packer power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps
# The M6 straps are the packer's supply pins. The top owns M7 and drops onto them.
define_pdn_grid -name packer -voltage_domains CORE -pins M6
add_pdn_stripe -grid packer -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid packer -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid packer -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid packer -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_connect -grid packer -layers {M1 M2}
add_pdn_connect -grid packer -layers {M2 M5}
add_pdn_connect -grid packer -layers {M5 M6}

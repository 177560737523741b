# Lane power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
# The M5 straps are also the lane's supply pins, where the top's M6 lands.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# SRAM supply pins
# The macros carry VDD and VSS as M4 bars across their full width. The lane straps
# pass over them, so vias at each crossing are all they need.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

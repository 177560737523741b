# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top rows, M5 to M7 straps, M8 and M9 mesh
# The lanes own M1 to M5 and the packer M1 to M6, so the M5 and M6 straps stop at
# their outlines where they would cross them. M6 lands on the lanes' M5 pins and M7,
# which runs over everything, on the packer's M6 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the deck's cut spacing (45 and 57 nm).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# The halo matches the rows' keep-out and keeps the top's own straps out of the
# partitions' margins on the layers they own.
define_pdn_grid -name lanes -macro -cells lfa_lane -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lanes -layers {M5 M6}
define_pdn_grid -name packer -macro -cells lfa_packer -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid packer -layers {M6 M7} -cut_pitch 0.078

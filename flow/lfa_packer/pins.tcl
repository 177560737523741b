# Packer pin placement

source [file join [file dirname [info script]] .. lfa_lane read_port.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# lane groups facing their read ports
# Lanes 0 and 2 sit above the channel and keep the lane's pin order upward. Lanes 1
# and 3 are placed upside down (MX and R180), so their order runs down from the top
# of the window.
foreach {lane x} [list 0 0.0 1 0.0 2 $die_width 3 $die_width] {
  set index 0
  foreach pin [read_port_pins "l${lane}_"] {
    set offset [expr {$read_port_start + $index * $read_port_pitch}]
    if { $lane % 2 == 0 } {
      set y [expr {$read_port_window + $lane_channel + $offset}]
    } else {
      set y [expr {$read_port_window - $offset}]
    }
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.084 0.024} -force_to_die_boundary
    incr index
  }
}

# commands, clock, reset and scan from the south
set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {cmd_* clk rst_n scan_en scan_in* scan_out*}]

# output towards the egress north of the packer
set_io_pin_constraint -region top:* -pin_names [get_ports {out_*}]

# Lane pin placement

source [file join [file dirname [info script]] read_port.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# logic band below the macro rows
set band_top $die_height
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set band_top [expr {floor($band_top - 2.0)}]

# read port, descriptor and release
# These are placed one by one, not by the pin placer, because the packer's pins
# must line up with them across the channel.
set index 0
foreach pin [read_port_pins ""] {
  set y [expr {$read_port_start + $index * $read_port_pitch}]
  place_pin -pin_name $pin -layer M4 -location [list $die_width $y] -pin_size {0.084 0.024} -force_to_die_boundary
  incr index
}

# matcher port
set_io_pin_constraint -region left:2-[expr {$band_top - 2}] \
  -pin_names [get_ports {raw_* seq_*}]

# clock, reset, status and scan towards the central column
# The scan pins face the column too. On the lane's other edges they would face a channel or the
# die edge under a lane, where the top has no rows for the buffers of a long scan net.
set_io_pin_constraint -region right:[expr {$read_port_window + 1}]-[expr {$band_top - 2}] \
  -pin_names [get_ports {clk rst_n scan_en ingest_en st_seq_error blk_raw_size* blk_frame_end scan_in* scan_out*}]

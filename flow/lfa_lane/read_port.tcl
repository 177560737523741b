# Read port pin order, common to the lane and the packer

# Every lane is mirrored so that this window on its east edge faces the packer, and
# the lanes on each side are one channel apart. The packer uses the same order and
# pitch, so each net crosses the channel in a straight line.
set read_port_window 54.0
set lane_channel 12.0

# The first pin sits on an M4 track and the pitch is three M4 tracks, so 323 pins
# fill 46.5 um of the window.
set read_port_start 2.028
set read_port_pitch 0.144

proc read_port_pins { prefix } {
  set pins {}
  for { set bit 0 } { $bit < 256 } { incr bit } {
    lappend pins "${prefix}rd_data\[$bit\]"
  }
  lappend pins ${prefix}rd_valid ${prefix}rd_copy
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lappend pins "${prefix}rd_row\[$bit\]"
  }
  lappend pins ${prefix}rel_valid ${prefix}blk_valid ${prefix}blk_tag ${prefix}blk_raw
  foreach {field width} {blk_start 8 blk_size 13 blk_checksum 32} {
    for { set bit 0 } { $bit < $width } { incr bit } {
      lappend pins "${prefix}${field}\[$bit\]"
    }
  }
  return $pins
}

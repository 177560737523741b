# Port buffers at their pins, then the common setup repair

# Timing-driven placement pulled the egress port buffers up to 40 um into the egress
# logic, so each port's own wire ran that far from the pin with the weak driver that the
# constraints give it. eg_ready lost 42 ps on that wire and 54 ps in its buffer, and the
# output buffers drove 24 fF with 200 ps of slew. Every buffer that stands alone on a
# port's net is put on its pin, and legalization moves it to the nearest free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] valid pin_x pin_y
  if { !$valid } {
    utl::error FLW 161 "Port [$bterm getName] has no placed pin."
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 160 "$moved port buffers moved to their pins."

# buffers at far-reaching partition outputs
# A partition output is driven by the partition's own small output buffer. The north
# lanes' descriptor pins lie just above the packer, and their nets ran 130 um down the
# plain channel beside it to the sequencer's edge registers, with 0.39 to 0.41 ns of slew
# at SS against 0.32 (run 021). Every output net whose farthest load lies over 60 um from
# the pin gets a buffer beside the pin, which legalization puts in the nearest rows, so
# that the partition drives only that buffer and the long wire has a strong driver.
set reach_limit [ord::microns_to_dbu 60.0]
set buffered 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
      continue
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set reach 0
    set loads {}
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      lassign [$load getAvgXY] -> x y
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
      lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    if { $reach <= $reach_limit } {
      continue
    }
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name partition_out_$buffered
    incr buffered
  }
}
utl::info FLW 162 "$buffered partition outputs with loads over 60 um away buffered at their pins."

# The stock detailed placement step reads no list of cells barred from repair, and the top
# loads SLVT buffers for its partition clock pads only, so they are barred here.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
source [file join [file dirname [info script]] .. common place_repair.tcl]

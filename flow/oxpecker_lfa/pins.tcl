# Top pin placement

set block [ord::get_db_block]

# height span of a partition's pins whose names match a pattern
proc pin_span { inst pattern } {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if { [regexp $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend low [ord::dbu_to_microns [$box yMin]]
      lappend high [ord::dbu_to_microns [$box yMax]]
    }
  }
  return [format "%.2f-%.2f" [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# matcher ports level with each lane's matcher pins
foreach lane {0 1 2 3} edge {left left right right} {
  set inst [$block findInst u_lane$lane]
  set span [pin_span $inst {^(raw|seq)_}]
  set_io_pin_constraint -region $edge:$span -pin_names [get_ports "m${lane}_*"]
}

# central column, between the inner edges of the lanes
set west_lane [$block findInst u_lane0]
set east_lane [$block findInst u_lane2]
set column [format "%.2f-%.2f" \
  [ord::dbu_to_microns [[$west_lane getBBox] xMax]] [ord::dbu_to_microns [[$east_lane getBBox] xMin]]]

# egress north, clock, resets and APB south of the column
set_io_pin_constraint -region top:$column -pin_names [get_ports {eg_*}]
set_io_pin_constraint -region bottom:$column \
  -pin_names [get_ports {clk rst_n pclk presetn scan_en apb_*}]

# scan chains
# The lanes' scan pins face the column, and only the column has top rows along the south edge
# for the buffers of these long nets, so every chain port sits below it.
set_io_pin_constraint -region bottom:$column -pin_names [get_ports {scan_in* scan_out*}]

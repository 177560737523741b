# Clock tree completion and timing repair

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the clock tree below the clk port, through buffers and inverters. Gated
# branches stop at their clock gate.
proc ::tree_nets { } {
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc ::register_latency { } {
  return [mean_clock_arrival clk slow]
}

# common insertion delay
# Every partition's registers see the same latency from its clock pin, so the top can
# clock all five from one balanced level. A tree that comes out short gets buffers
# between the pin and its root.
if { [env_var_exists_and_non_empty CLOCK_INSERTION_PS] } {
  set target $::env(CLOCK_INSERTION_PS)
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set pads 0
  while { [::register_latency] < $target - 10.0 && $pads < 12 } {
    lassign [[lindex [$root getITerms] 0] getAvgXY] -> x y
    insert_buffer -net [$root getName] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_pad_$pads
    estimate_parasitics -placement
    incr pads
  }
  utl::info FLW 411 [format "clock insertion %.1f ps with %d pad buffers, target %s ps" \
    [::register_latency] $pads $target]
}

# SRAM clock pins on the register tree
# Each macro joins the tree net whose driver switches closest to 60 ps before the mean
# register latency, among those within 40 um of its pin. The early clock covers the
# macro's 50 ps hold time on its inputs without hold buffers.
if { [info exists ::sram_clock_pins] && [llength $::sram_clock_pins] } {
  set block [ord::get_db_block]
  set latency [::register_latency]
  set wanted [expr {$latency - 60.0}]
  set nets [::tree_nets]
  foreach entry $::sram_clock_pins {
    lassign $entry name -
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set best {}
    foreach net $nets {
      set driver ""
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver eq "" } {
        continue
      }
      lassign [$driver getAvgXY] -> x y
      if { abs($x - $pin_x) + abs($y - $pin_y) > [ord::microns_to_dbu 40.0] } {
        continue
      }
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      set error [expr {abs($arrival - $wanted)}]
      if { $best eq {} || $error < [lindex $best 0] } {
        set best [list $error $net]
      }
    }
    if { $best eq {} } {
      utl::error FLW 412 "No clock tree net lies within 40 um of $name."
    }
    $iterm connect [lindex $best 1]
  }
  estimate_parasitics -placement
  foreach entry $::sram_clock_pins {
    set pin [get_pins [lindex $entry 0]/clk]
    utl::info FLW 413 [format "%s clock at %.1f ps, registers at %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [::register_latency]]
  }
}

# timing repair against the built tree
# The port budgets count from the mean register latency, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(LFA_SDC)
estimate_parasitics -placement
repair_timing_helper

detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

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
# Each macro gets a buffer beside its clock pin, because the pin's 25 fF at the end of a
# spine's wire would slow the edge by 90 ps. The buffers of a spine share the tree net
# that brings their clock nearest 60 ps before the registers' average. A few nets near
# the spine are tried with the buffers in place, since the wire from the tap counts as
# much as the tap itself. The early clock covers the macro's 50 ps hold time on its
# inputs without hold buffers.
proc ::late_register_arrival { } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc ::sram_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

if { [info exists ::sram_clock_pins] && [llength $::sram_clock_pins] } {
  set block [ord::get_db_block]
  set wanted [expr {[::late_register_arrival] - 60.0}]

  # spines, as runs of clock pins less than 30 um apart across the lane
  set located {}
  foreach entry $::sram_clock_pins {
    set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
    lassign [$iterm getAvgXY] -> x y
    lappend located [list $x $y $iterm]
  }
  set spines {}
  set spine {}
  foreach entry [lsort -integer -index 0 $located] {
    if { [llength $spine] && [lindex $entry 0] - [lindex $spine end 0] > [ord::microns_to_dbu 30.0] } {
      lappend spines $spine
      set spine {}
    }
    lappend spine $entry
  }
  lappend spines $spine

  # tree nets near each spine, with the arrival at their driver
  set nets [::tree_nets]
  set taps {}
  foreach spine $spines {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $spine {lindex $entry 0}]] / [llength $spine])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $spine {lindex $entry 1}]] / [llength $spine])}]
    set near {}
    foreach net $nets {
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        lassign [$driver getAvgXY] -> driver_x driver_y
        if { abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu 150.0] } {
          continue
        }
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend near [list [get_property $pin arrival_max_rise] $net]
      }
    }
    if { ![llength $near] } {
      utl::error FLW 412 "No clock tree net lies within 150 um of the SRAMs at x [ord::dbu_to_microns $x] um."
    }
    lappend taps [list $x $near]
  }

  # a buffer a macro, the spine's buffers tried on each tap
  # The first round guesses 40 ps from the tap to the pins. The second ranks the taps again
  # with the delay that the best of the first round showed.
  set index 0
  foreach spine $spines tap $taps {
    lassign $tap x near
    set inputs {}
    set pins {}
    foreach entry $spine {
      lassign $entry - y iterm
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] sram_clock_$index]
      set output [odb::dbNet_create $block sram_clock_$index]
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      lappend pins [get_pins [[$iterm getInst] getName]/clk]
      incr index
    }
    set best {}
    set offset 40.0
    set tried {}
    foreach round {1 2} {
      set ranked [lsort -real -index 0 [lmap candidate $near {
        list [expr {abs([lindex $candidate 0] + $offset - $wanted)}] {*}$candidate
      }]]
      foreach candidate [lrange $ranked 0 7] {
        lassign $candidate - tap_arrival net
        if { [lsearch -exact $tried $net] >= 0 } {
          continue
        }
        lappend tried $net
        foreach input $inputs {
          $input connect $net
        }
        estimate_parasitics -placement
        set arrival [::sram_arrival $pins]
        if { $best eq {} || abs($arrival - $wanted) < [lindex $best 0] } {
          set best [list [expr {abs($arrival - $wanted)}] $net [expr {$arrival - $tap_arrival}]]
        }
        foreach input $inputs {
          $input disconnect
        }
      }
      set offset [lindex $best 2]
    }
    foreach input $inputs {
      $input connect [lindex $best 1]
    }
  }
  estimate_parasitics -placement
  set registers [::late_register_arrival]
  foreach entry $::sram_clock_pins {
    set pin [get_pins [lindex $entry 0]/clk]
    utl::info FLW 413 [format "%s clock at %.1f ps, registers at %.1f ps on average" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] $registers]
  }
}

# scan chain ends within the port window
if { [env_var_exists_and_non_empty SCAN_END_WINDOW_PS] } {
  source [file join [file dirname [info script]] .. scan scan_ends.tcl]
  estimate_parasitics -placement
}

# timing repair against the built tree
# The port budgets count from the mean register latency, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(LFA_SDC)
estimate_parasitics -placement

# The kit's delay cells are barred from logic and freed here for hold repair only. Each
# gives several buffers' worth of delay on the inputs, whose hold budget starts at the
# mean clock edge.
# Hold delay cells of the LVT and RVT flavours only: the top also loads SLVT buffers, for its
# partition clock pads alone.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

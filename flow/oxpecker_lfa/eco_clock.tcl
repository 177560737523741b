# Partition clock offsets on the extracted routes, part of the top's post-route repair

# The tree is balanced on estimated parasitics. From the global route to the extracted
# detailed route, u_lane1, u_lane3 and u_packer moved 14 to 19 ps earlier against the
# top's register mean, and u_lane0 and u_lane2 stayed within 1 ps, which left three
# partitions 17 to 24 ps early at FF against a budget of 15 (run 021). Here each partition
# gets the number of delay buffers at its clock pin, added or taken out, that brings its
# offsets closest to the middle of both budgets, as measured on the routed wires.
source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]
set pad_cell BUFx4f_ASAP7_75t_L

# Delay of one more buffer at a clock pin, from the delay buffers of run 021 at SS and FF
set pad_delay [dict create slow 15.5 fast 10.0]
set budget [dict create slow 30.0 fast 15.0]

proc ::eco_offsets { inst } {
  set offsets {}
  foreach corner {slow fast} {
    dict set offsets $corner [expr {[::partition_latency $inst $corner] - [mean_clock_arrival clk $corner]}]
  }
  return $offsets
}

# pads that drive only the pin, nearest the pin first
proc ::pin_pads { pin } {
  set pads {}
  while { 1 } {
    set net [$pin getNet]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if { $driver eq "" || ![string match clock_pad_* [$driver getName]] || [llength [$net getITerms]] != 2 } {
      return $pads
    }
    lappend pads [$driver getName]
    set pin [$driver findITerm A]
  }
}

set added 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set offsets [::eco_offsets $inst]

  # The count that uses the smaller share of either budget is taken, and no change unless
  # a count does clearly better.
  set removable [llength [::pin_pads $pin]]
  set shares [dict create]
  for { set count [expr {-$removable}] } { $count <= 3 } { incr count } {
    set share 0.0
    foreach corner {slow fast} {
      set moved [expr {[dict get $offsets $corner] + $count * [dict get $pad_delay $corner]}]
      set share [expr {max($share, abs($moved) / [dict get $budget $corner])}]
    }
    dict set shares $count $share
  }
  set best 0
  dict for {count share} $shares {
    if { $share < [dict get $shares $best] - 0.05 } {
      set best $count
    }
  }
  utl::info FLW 721 [format "%s: %+.1f ps from the top's mean at SS and %+.1f ps at FF, %+d delay buffers" \
    [$inst getName] [dict get $offsets slow] [dict get $offsets fast] $best]

  lassign [$pin getAvgXY] -> x y
  for { set index 0 } { $index < $best } { incr index } {
    insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins [$inst getName]/clk] -buffer_cell $pad_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_pad_eco_$added
    incr added
  }
  # Pads are taken out by hand, nearest the pin first. remove_buffers took out two buffers
  # for one name at u_lane3 (run 024).
  foreach name [lrange [::pin_pads $pin] 0 [expr {-$best - 1}]] {
    set pad [$block findInst $name]
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $pad
    $pin connect $input_net
    odb::dbNet_destroy $output_net
    utl::info FLW 722 "$name taken out in front of [$inst getName]/clk"
  }
}

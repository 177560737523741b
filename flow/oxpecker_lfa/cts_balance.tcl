# Clock balance at the top

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_latency.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set pad_cell BUFx4f_ASAP7_75t_L

proc ::um { value } {
  return [ord::dbu_to_microns $value]
}

proc ::sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# register clock pins below a net, through buffers and inverters but not clock gates
proc ::registers_below { net } {
  set found {}
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^(BUF|INV)} [$master getName]] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { ![string match ICG* [$master getName]] } {
        lappend found [get_full_name [::sta_pin $iterm]]
      }
    }
  }
  return $found
}

# latency of every register at one corner, midway between early and late
proc ::register_latencies { { corner slow } } {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latencies [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $latencies
}

proc ::group_mean { group latencies { corner slow } } {
  lassign $group name root kind members insertion
  if { $kind eq "partition" } {
    set arrivals [::clock_arrival::at_vertex [lindex [[::sta_pin $root] vertices] 0] rise 1]
    return [expr {[dict get $arrivals clk $corner] * 1e12 + [lindex $insertion [expr {$corner eq "fast"}]]}]
  }
  set total 0.0
  foreach pin $members {
    set total [expr {$total + [dict get $latencies $pin]}]
  }
  return [expr {$total / [llength $members]}]
}

# groups: the registers of each trunk branch, those behind each clock gate, each partition
set latencies [::register_latencies]
set groups {}
set covered 0
proc ::timed { members latencies } {
  return [lmap pin $members { if { ![dict exists $latencies $pin] } { continue }; set pin }]
}
foreach tap $::clock_tap_nets {
  set members [::timed [::registers_below [$block findNet $tap]] $latencies]
  if { [llength $members] } {
    lappend groups [list $tap [[$block findInst $tap] findITerm A] registers $members 0]
    incr covered [llength $members]
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set members [::timed [::registers_below [[$inst findITerm GCLK] getNet]] $latencies]
    if { [llength $members] } {
      lappend groups [list [$inst getName] [$inst findITerm CLK] gate $members 0]
      incr covered [llength $members]
    }
  }
}
foreach name $::partition_clock_pins {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  lappend groups [list $name [$inst findITerm clk] partition {} \
    [list [::partition_insertion $master slow] [::partition_insertion $master fast]]]
}
if { $covered != [dict size $latencies] } {
  utl::error FLW 513 "$covered of [dict size $latencies] registers on clk lie below the trunk's branches."
}

# delay to one latency
# Every group is delayed at its root by buffers until its registers reach the latency of
# the slowest group. The latency compared weighs FF twice and SS once, as the offset
# budgets across partition edges do (15 ps at FF, 30 ps at SS). The top's trees hold
# more wire than the partitions' and scale less between the corners, and groups matched
# at SS alone left the partitions 30 to 39 ps early at FF. Each round adds or takes out
# as many buffers as the delay of the group's last buffers suggests, to the nearest
# buffer, until no group moves. Every group has the same aim, the registers that capture
# eg_ready too. Those were aimed 25 ps late in run 021 for that input's setup, and then
# missed hold by 26 ps at FF. The egress now gives eg_ready a short path to its loads.
proc ::group_latency { group slow fast } {
  return [::weighted_latency [::group_mean $group $slow slow] [::group_mean $group $fast fast]]
}

set fast [::register_latencies fast]
set means [lmap group $groups {::group_latency $group $latencies $fast}]
set target [tcl::mathfunc::max {*}$means]
set aims [lrepeat [llength $groups] $target]
foreach group $groups mean $means {
  lassign $group name root kind members
  utl::info FLW 516 [format "%s %s: %d registers at %.1f ps at SS and %.1f ps at FF before delay, aimed at %.1f ps" \
    $kind $name [llength $members] [::group_mean $group $latencies slow] [::group_mean $group $fast fast] $target]
}

# Buffers are added in front of a group's root, or the last one added is taken out again.
proc ::delay_group { group count } {
  set root [lindex $group 1]
  for { set index 0 } { $index < $count } { incr index } {
    lassign [$root getAvgXY] -> x y
    insert_buffer -net [[$root getNet] getName] -load_pins [::sta_pin $root] -buffer_cell $::pad_cell \
      -location [list [::um $x] [::um $y]] -buffer_name clock_pad_$::pads
    incr ::pads
  }
  for { set index 0 } { $index < -$count } { incr index } {
    set driver [lindex [lmap iterm [[$root getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    if { $driver eq "" || ![string match clock_pad_* [$driver getName]] || [llength [[$root getNet] getITerms]] != 2 } {
      return [expr {-$index}]
    }
    remove_buffers [$driver getName]
  }
  return $count
}

set ::pad_cell $pad_cell
set ::pads 0
set steps [lrepeat [llength $groups] 13.0]
foreach round {1 2 3 4 5 6} {
  set counts [lmap mean $means aim $aims step $steps { expr {int(round(($aim - $mean) / $step))} }]
  if { [llength [lsearch -all -exact -not $counts 0]] == 0 } {
    break
  }
  set counts [lmap group $groups count $counts { ::delay_group $group $count }]

  # Each round is measured on legal positions, since a stack of buffers on one spot
  # spreads out when legalized.
  global_connect
  detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
  estimate_parasitics -placement
  set latencies [::register_latencies]
  set fast [::register_latencies fast]
  set before $means
  set means [lmap group $groups {::group_latency $group $latencies $fast}]
  set steps [lmap step $steps count $counts old $before new $means {
    expr {$count != 0 ? max(4.0, ($new - $old) / $count) : $step}
  }]
}

global_connect
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
estimate_parasitics -placement
set latencies [::register_latencies]
set fast [::register_latencies fast]
set slow_mean [mean_clock_arrival clk slow]
set fast_mean [mean_clock_arrival clk fast]
foreach group $groups aim $aims {
  lassign $group name - kind members
  utl::info FLW 514 [format "%s %s: %d registers %+.1f ps from its aim, %+.1f ps from the mean at SS, %+.1f ps at FF" \
    $kind $name [llength $members] [expr {[::group_latency $group $latencies $fast] - $aim}] \
    [expr {[::group_mean $group $latencies slow] - $slow_mean}] [expr {[::group_mean $group $fast fast] - $fast_mean}]]
}
set pads [llength [lmap inst [$block getInsts] { expr {[string match clock_pad_* [$inst getName]] ? 1 : [continue]} }]]
utl::info FLW 515 [format "%d delay buffers, register mean %.1f ps at SS and %.1f ps at FF" \
  $pads $slow_mean $fast_mean]

source [file join [file dirname [info script]] .. common cts_repair_hold.tcl]

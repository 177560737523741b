# Clock balance at the top

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set pad_cell BUFx4f_ASAP7_75t_L

proc ::um { value } {
  return [ord::dbu_to_microns $value]
}

# Mean latency of a partition's registers from its clock pin at SS, as the midpoint of the
# shortest and longest clock tree path in its Liberty view.
proc ::partition_insertion { master { corner slow } } {
  set lib_file [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */${master}_$corner.lib]
  if { $lib_file eq "" } {
    utl::error FLW 511 "No $corner Liberty view of $master."
  }
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $kind]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 512 "$lib_file has no ${kind}_clock_tree_path on its clock pin."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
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

# latency of every register at SS, midway between early and late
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
# the slowest group. Each round inserts as many buffers as the delay of the last round's
# buffers suggests, rounded down, so that no group overshoots. The groups that capture
# eg_ready are aimed 20 ps later, still inside the skew window of port registers, because
# that input's budget is counted from the mean and pays the derate on the whole tree.
set ready {}
foreach path [find_timing_paths -from [get_ports eg_ready] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend ready [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set means [lmap group $groups {::group_mean $group $latencies}]
set target [tcl::mathfunc::max {*}$means]
set aims {}
foreach group $groups mean $means {
  lassign $group name root kind members
  set late 0.0
  foreach pin $members {
    if { [lsearch -exact $ready [file dirname $pin]] >= 0 } {
      set late 20.0
      break
    }
  }
  if { $kind eq "gate" && [lsearch -exact $ready [get_full_name [get_cells -of_objects [::sta_pin $root]]]] >= 0 } {
    set late 20.0
  }
  lappend aims [expr {$target + $late}]
  utl::info FLW 516 [format "%s %s: %d registers at %.1f ps before delay, aimed at %.1f ps" $kind $name \
    [llength $members] $mean [lindex $aims end]]
}

proc ::delay_groups { groups means aims steps } {
  set padded {}
  foreach group $groups mean $means aim $aims step $steps {
    set count [expr {int(($aim - $mean) / $step + 0.3)}]
    lappend padded [expr {max($count, 0)}]
    set root [lindex $group 1]
    for { set index 0 } { $index < $count } { incr index } {
      lassign [$root getAvgXY] -> x y
      insert_buffer -net [[$root getNet] getName] -load_pins [::sta_pin $root] -buffer_cell $::pad_cell \
        -location [list [::um $x] [::um $y]] -buffer_name clock_pad_$::pads
      incr ::pads
    }
  }
  return $padded
}

set ::pad_cell $pad_cell
set ::pads 0
set steps [lrepeat [llength $groups] 15.0]
foreach round {1 2 3 4 5} {
  set padded [::delay_groups $groups $means $aims $steps]
  if { [tcl::mathop::+ {*}$padded] == 0 } {
    break
  }

  # Each round is measured on legal positions, since a stack of buffers on one spot
  # spreads out when legalized.
  global_connect
  detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
  estimate_parasitics -placement
  set latencies [::register_latencies]
  set before $means
  set means [lmap group $groups {::group_mean $group $latencies}]
  set steps [lmap step $steps count $padded old $before new $means {
    expr {$count > 0 ? max(5.0, ($new - $old) / $count) : $step}
  }]
}

global_connect
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
estimate_parasitics -placement
set latencies [::register_latencies]
set fast [::register_latencies fast]
set fast_mean [mean_clock_arrival clk fast]
foreach group $groups aim $aims {
  lassign $group name - kind members
  set mean [::group_mean $group $latencies]
  utl::info FLW 514 [format "%s %s: %d registers at %.1f ps, %+.1f ps from its aim, %+.1f ps from the mean at FF" \
    $kind $name [llength $members] $mean [expr {$mean - $aim}] [expr {[::group_mean $group $fast fast] - $fast_mean}]]
}
utl::info FLW 515 [format "%d delay buffers, register mean %.1f ps, slowest group before delay %.1f ps" \
  $::pads [mean_clock_arrival clk slow] $target]

source [file join [file dirname [info script]] .. common cts_repair_hold.tcl]

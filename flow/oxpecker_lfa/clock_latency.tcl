# Clock latencies shared by the tree balance and the partition offsets on the global routes

# Mean latency of a partition's registers from its clock pin at one corner, in ps, as its
# views give it beside the Liberty view of that corner.
proc ::partition_insertion { master { corner slow } } {
  set lib_file [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */${master}_$corner.lib]
  if { $lib_file eq "" } {
    utl::error FLW 511 "No $corner Liberty view of $master."
  }
  set latency_file [file rootname $lib_file].latency
  if { ![file exists $latency_file] } {
    utl::error FLW 512 "$master has no register latency at $corner ($latency_file)."
  }
  set stream [open $latency_file]
  set value [string trim [read $stream]]
  close $stream
  if { ![string is double -strict $value] } {
    utl::error FLW 517 "$latency_file does not hold a latency."
  }
  return $value
}

# Mean latency of a partition's registers at one corner, in ps.
proc ::partition_latency { inst corner } {
  set pin [get_pins [$inst getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $arrivals clk $corner] * 1e12 + [::partition_insertion [[$inst getMaster] getName] $corner]}]
}

# The latency that the balance compares, with FF weighed twice, since the offset budget
# across a partition edge is 15 ps at FF and 30 ps at SS.
proc ::weighted_latency { slow fast } {
  return [expr {($slow + 2.0 * $fast) / 3.0}]
}

# partition edges
# The top's registers that a partition talks to are the ones that decide its clock offset,
# and they do not follow the top's mean. On run 033's routes they ran 14 to 18 ps ahead of
# it at SS and 20 to 37 ps at FF, while the entry registers of the egress FIFO, most of the
# top's registers, ran late. A partition is therefore compared with the top registers
# reached from its outputs, and reaching its inputs, through logic alone.
proc ::edge_registers { inst } {
  set registers [dict create]
  foreach forward {1 0} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if { $forward ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
        lappend nets [$iterm getNet]
      }
    }
    set seen [dict create]
    for { set index 0 } { $index < [llength $nets] } { incr index } {
      set net [lindex $nets $index]
      if { [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [$cell findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]] } {
          dict set registers [$cell getName] 1
          continue
        }
        foreach other [$cell getITerms] {
          if { [$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal]) } {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  if { [dict size $registers] == 0 } {
    utl::error FLW 518 "No top register exchanges data with [$inst getName]."
  }
  return [dict keys $registers]
}

# Mean clock arrival of registers at one corner, in ps
# Registers on pclk (the status and configuration crossings) are left out.
proc ::register_mean { registers corner } {
  set total 0.0
  set count 0
  foreach name $registers {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise 1]
    if { [dict exists $arrivals clk] } {
      set total [expr {$total + [dict get $arrivals clk $corner] * 1e12}]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 519 "None of [llength $registers] registers has a clock arrival on clk at $corner."
  }
  return [expr {$total / $count}]
}

# Delay buffers that drive only a partition's clock pin, nearest the pin first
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

# Delay buffers to add (or, below zero, to take out) at each partition's clock pin
# The counts are chosen together, since a lane meets both the top and the packer. Each
# partition is held against its edge registers and each lane against the packer's mean,
# 30 ps apart at most at SS, which flat timing checks, and every partition against the
# top's mean, 30 ps at SS and 15 ps at FF, as the plan's edge budget and the clock skew
# report ask. The top's edge registers do not follow its mean, and where both cannot be
# met, flat timing comes first. Then the largest share of any budget decides (the edge
# registers at FF against 15 ps too), then the number of changes. No change is made
# unless a set of counts does clearly better than the present one. The offsets give
# {name {slow fast}} against the edge registers, the latencies {name {slow fast}} each
# partition's mean against the top's, and removable {name count} the pads that can go.
set ::pad_delay [dict create slow 15.5 fast 10.0]
set ::offset_budget [dict create slow 30.0 fast 15.0]

proc ::pad_key { names counts offsets latencies packer } {
  set flat 0.0
  set mean 0.0
  set largest 0.0
  set packer_count [lindex $counts [lsearch -exact $names $packer]]
  foreach name $names count $counts {
    foreach corner {slow fast} {
      set pad [dict get $::pad_delay $corner]
      set budget [dict get $::offset_budget $corner]
      set shares [list [expr {abs([dict get $offsets $name $corner] + $count * $pad) / $budget}]]
      if { $name ne $packer } {
        lappend shares [expr {abs([dict get $latencies $name $corner] - [dict get $latencies $packer $corner] \
                                    + ($count - $packer_count) * $pad) / $budget}]
      }
      if { $corner eq "slow" } {
        foreach share $shares {
          set flat [expr {$flat + max(0.0, $share - 1.0)}]
        }
      }
      set against_mean [expr {abs([dict get $latencies $name $corner] + $count * $pad) / $budget}]
      set mean [expr {$mean + max(0.0, $against_mean - 1.0)}]
      set largest [tcl::mathfunc::max $largest $against_mean {*}$shares]
    }
  }
  set moves [tcl::mathop::+ {*}[lmap count $counts {expr {abs($count)}}]]
  return [list $flat $mean $largest $moves]
}

# key order: flat excess, mean excess, largest share, moves
proc ::better { key other } {
  foreach value [lrange $key 0 2] other_value [lrange $other 0 2] {
    if { abs($value - $other_value) > 0.01 } {
      return [expr {$value < $other_value}]
    }
  }
  return [expr {[lindex $key 3] < [lindex $other 3]}]
}

proc ::pad_counts { offsets latencies removable packer } {
  set names [dict keys $offsets]
  set choices {{}}
  foreach name $names {
    set longer {}
    foreach choice $choices {
      for { set count [expr {-[dict get $removable $name]}] } { $count <= 3 } { incr count } {
        lappend longer [concat $choice $count]
      }
    }
    set choices $longer
  }
  set present [lrepeat [llength $names] 0]
  set present_key [::pad_key $names $present $offsets $latencies $packer]
  set best $present
  set best_key $present_key
  foreach choice $choices {
    set key [::pad_key $names $choice $offsets $latencies $packer]
    if { [::better $key $best_key] } {
      set best $choice
      set best_key $key
    }
  }
  lassign $present_key present_flat present_mean present_largest
  lassign $best_key best_flat best_mean best_largest
  if { $best_flat > $present_flat - 0.01 && $best_mean > $present_mean - 0.01 && $best_largest > $present_largest - 0.05 } {
    set best $present
  }
  set result [dict create]
  foreach name $names count $best {
    dict set result $name $count
  }
  return $result
}

# Offsets of each partition from its edge registers and from the top's mean, at SS and FF
# The register mean comes first, because it brings the arrivals up to date.
proc ::edge_offsets { partitions edges } {
  set offsets [dict create]
  set latencies [dict create]
  foreach corner {slow fast} {
    set top_mean [mean_clock_arrival clk $corner]
    foreach inst $partitions {
      set name [$inst getName]
      set latency [::partition_latency $inst $corner]
      dict set latencies $name $corner [expr {$latency - $top_mean}]
      dict set offsets $name $corner [expr {$latency - [::register_mean [dict get $edges $name] $corner]}]
    }
  }
  return [list $offsets $latencies]
}

proc ::report_offsets { id when partitions edges offsets latencies } {
  foreach inst $partitions {
    set name [$inst getName]
    utl::info FLW $id [format "%s %s: %+.1f ps from its %d edge registers at SS and %+.1f ps at FF, %+.1f and %+.1f ps from the top's mean" \
      $name $when [dict get $offsets $name slow] [llength [dict get $edges $name]] [dict get $offsets $name fast] \
      [dict get $latencies $name slow] [dict get $latencies $name fast]]
  }
}

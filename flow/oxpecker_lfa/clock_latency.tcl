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

# Registers on clk in each level
# Flat timing counts its port budgets from the register nearest the mean clock arrival of
# all levels' registers, so each partition weighs in by its register count: a lane's count
# comes from its final netlist (PARTITION_NETLISTS, master=file), the top's from its own
# registers on clk. Clock gates do not count, as in flat timing.
proc ::register_counts { partitions } {
  set files [dict create]
  foreach entry [env_var_or_empty PARTITION_NETLISTS] {
    lassign [split $entry =] master file
    dict set files $master $file
  }
  set counts [dict create]
  set per_master [dict create]
  foreach inst $partitions {
    set master [[$inst getMaster] getName]
    if { ![dict exists $per_master $master] } {
      if { ![dict exists $files $master] || ![file exists [dict get $files $master]] } {
        utl::error FLW 520 "No final netlist of $master to count its registers (PARTITION_NETLISTS)."
      }
      set cells [dict create]
      set stream [open [dict get $files $master]]
      while { [gets $stream line] >= 0 } {
        if { [regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\(} $line -> cell] } {
          dict incr cells $cell
        }
      }
      close $stream
      set count 0
      dict for {cell number} $cells {
        set lib_master [[ord::get_db] findMaster $cell]
        if { $lib_master ne "NULL" && ![string match ICG* $cell] && [$lib_master findMTerm CLK] ne "NULL" } {
          incr count $number
        }
      }
      if { $count == 0 } {
        utl::error FLW 521 "[dict get $files $master] holds no register."
      }
      dict set per_master $master $count
    }
    dict set counts [$inst getName] [dict get $per_master $master]
  }
  set top 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL" } {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise 1]
    if { [dict exists $arrivals clk] } {
      incr top
    }
  }
  dict set counts top $top
  return $counts
}

# Delay buffers at each partition's clock pin: how many, and of which flavour
# A pad of the LVT flavour adds 15.5 ps at SS and 10.0 ps at FF, one of the SLVT flavour
# 12.6 and 9.1 ps (run 035's routes: swapping an LVT pad for an SLVT one moved a partition
# by -2.9 ps at SS and -0.9 ps at FF). The partitions end later against the top's mean at SS
# than at FF, by 4 to 33 ps on run 035, so pads of one flavour that set them within the
# plan's 15 ps at FF left the register mean of the whole chip, which flat timing takes as
# its port reference, 19 ps after the top's own at SS. The flavour is the lever that moves
# SS more than FF. A partition's pads all take one flavour.
set ::pad_cells [dict create L BUFx4f_ASAP7_75t_L SL BUFx4f_ASAP7_75t_SL]
set ::pad_delay [dict create L {slow 15.5 fast 10.0} SL {slow 12.6 fast 9.1}]
set ::offset_budget [dict create slow 30.0 fast 15.0]

# The flat reference
# The choice predicts the register mean of all levels from each partition's latency and
# register count. On run 035 flat timing put the lanes 5.5 to 6.3 ps and the packer 4.0 ps
# later against the top's mean at SS than their views' latencies, and about 2 ps at FF, so
# the prediction aims that much early. It is held within 4 ps of that aim at SS, where
# eg_ready's budget leaves the top 9.6 ps (run 035), and 6 ps at FF, where the ports' hold
# margin is 9 ps (ECO_HOLD_MARGIN).
set ::reference_allowance [dict create slow 5.0 fast 2.0]
set ::reference_budget [dict create slow 4.0 fast 5.0]

proc ::pad_flavour { name } {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {[string match *_SL [[$inst getMaster] getName]] ? "SL" : "L"}]
}

# Chains that a partition's pins can take: {pads flavour slow fast moves}, with the change of
# latency at SS and FF from the present chain, whose flavours are given nearest the pin first.
# A change counts each pad added, taken out or swapped to the other flavour.
proc ::pad_options { flavours } {
  set present [llength $flavours]
  set now [dict create slow 0.0 fast 0.0]
  foreach flavour $flavours {
    foreach corner {slow fast} {
      dict set now $corner [expr {[dict get $now $corner] + [dict get $::pad_delay $flavour $corner]}]
    }
  }
  set options {}
  for { set pads 0 } { $pads <= $present + 3 } { incr pads } {
    foreach flavour [expr {$pads == 0 ? {L} : {L SL}}] {
      set moves [expr {abs($pads - $present)}]
      # The pads nearest the pin go first, so the ones kept are the farthest.
      foreach kept [lrange $flavours [expr {$present - min($pads, $present)}] end] {
        if { $kept ne $flavour } {
          incr moves
        }
      }
      set change {}
      foreach corner {slow fast} {
        lappend change [expr {$pads * [dict get $::pad_delay $flavour $corner] - [dict get $now $corner]}]
      }
      lappend options [list $pads $flavour {*}$change $moves]
    }
  }
  # A chain of mixed flavours can also stay as it is (no flavour given).
  if { [llength [lsort -unique $flavours]] > 1 } {
    lappend options [list $present "" 0.0 0.0 0]
  }
  return $options
}

# The choice for all five partitions together, since a lane meets both the top and the
# packer and every partition moves the flat reference. Its key, compared in this order:
#  1. what flat timing fails: an SS offset over 30 ps between a partition and its edge
#     registers or between a lane and the packer, and the flat reference outside its budget
#     at SS or FF;
#  2. an offset from the top's mean over 30 ps at SS or 15 ps at FF (the plan's edge budget,
#     which the clock skew report checks);
#  3. the largest share of any of those budgets (the edge registers at FF against 15 ps too);
#  4. the number of changes.
# Each term sums the excess over its budget, as a share of the budget. The offsets give
# {name {slow fast}} against the edge registers, the latencies {name {slow fast}} each
# partition's mean against the top's, flavours {name {flavour ...}} the present pads nearest
# the pin first, and registers {name count} with the top's count under "top".
proc ::pad_choice { offsets latencies flavours registers packer } {
  set names [concat [list $packer] [lsearch -all -inline -exact -not [dict keys $offsets] $packer]]
  set total [dict get $registers top]
  foreach name $names {
    set total [expr {$total + [dict get $registers $name]}]
  }
  set ::pad_search [dict create]
  set choices {}
  foreach name $names {
    set rows {}
    foreach option [::pad_options [dict get $flavours $name]] {
      lassign $option pads flavour change_slow change_fast moves
      set flat 0.0
      set mean 0.0
      set largest 0.0
      set after [dict create]
      foreach corner {slow fast} change [list $change_slow $change_fast] {
        set budget [dict get $::offset_budget $corner]
        set edge [expr {abs([dict get $offsets $name $corner] + $change) / $budget}]
        set latency [expr {[dict get $latencies $name $corner] + $change}]
        set against_mean [expr {abs($latency) / $budget}]
        if { $corner eq "slow" } {
          set flat [expr {$flat + max(0.0, $edge - 1.0)}]
        }
        set mean [expr {$mean + max(0.0, $against_mean - 1.0)}]
        set largest [expr {max($largest, $edge, $against_mean)}]
        dict set after $corner $latency
      }
      lappend rows [list $pads $flavour $flat $mean $largest $moves [dict get $after slow] [dict get $after fast] \
                      [expr {[dict get $registers $name] * [dict get $after slow] / $total}] \
                      [expr {[dict get $registers $name] * [dict get $after fast] / $total}]]
    }
    lappend choices $rows
  }
  dict set ::pad_search best_key {}
  dict set ::pad_search best {}
  ::pad_search_from $choices 0 {} 0.0 0.0 0.0 0 0.0 0.0 {}
  set present [lmap rows $choices {
    lsearch -exact [lmap row $rows { lindex $row 5 }] 0
  }]
  set present_key [::pad_key_of $choices $present]
  set best [dict get $::pad_search best]
  set best_key [dict get $::pad_search best_key]
  # No change is made unless a choice does clearly better than the present chains.
  lassign $present_key present_flat present_mean present_largest
  lassign $best_key best_flat best_mean best_largest
  if { $best_flat > $present_flat - 0.01 && $best_mean > $present_mean - 0.01 && $best_largest > $present_largest - 0.05 } {
    set best $present
    set best_key $present_key
  }
  set result [dict create]
  set after [dict create]
  foreach name $names rows $choices index $best {
    set row [lindex $rows $index]
    dict set result $name [lrange $row 0 1]
    dict set after $name [list slow [lindex $row 6] fast [lindex $row 7]]
  }
  return [list $result $best_key $present_key [::predicted_reference $after $registers]]
}

# The flat reference at SS and FF against the top's mean, and its shares of its budget.
proc ::reference_shares { slow fast } {
  set shares {}
  foreach corner {slow fast} value [list $slow $fast] {
    lappend shares [expr {abs($value + [dict get $::reference_allowance $corner]) / [dict get $::reference_budget $corner]}]
  }
  return $shares
}

proc ::pad_leaf_key { flat mean largest moves reference_slow reference_fast } {
  foreach share [::reference_shares $reference_slow $reference_fast] {
    set flat [expr {$flat + max(0.0, $share - 1.0)}]
    set largest [expr {max($largest, $share)}]
  }
  return [list $flat $mean $largest $moves]
}

# Depth-first over the partitions, the packer first, so that each lane meets it.
proc ::pad_search_from { choices depth picked flat mean largest moves reference_slow reference_fast packer_row } {
  if { $depth == [llength $choices] } {
    set key [::pad_leaf_key $flat $mean $largest $moves $reference_slow $reference_fast]
    if { [dict get $::pad_search best_key] eq "" || [::better $key [dict get $::pad_search best_key]] } {
      dict set ::pad_search best_key $key
      dict set ::pad_search best $picked
    }
    return
  }
  set index 0
  foreach row [lindex $choices $depth] {
    lassign $row pads flavour row_flat row_mean row_largest row_moves slow fast weighted_slow weighted_fast
    set next_flat [expr {$flat + $row_flat}]
    set next_largest [expr {max($largest, $row_largest)}]
    set next_packer $packer_row
    if { $depth == 0 } {
      set next_packer $row
    } else {
      # a lane against the packer: flat timing at SS, the largest share at both corners
      set to_packer_slow [expr {abs($slow - [lindex $packer_row 6]) / [dict get $::offset_budget slow]}]
      set to_packer_fast [expr {abs($fast - [lindex $packer_row 7]) / [dict get $::offset_budget fast]}]
      set next_flat [expr {$next_flat + max(0.0, $to_packer_slow - 1.0)}]
      set next_largest [expr {max($next_largest, $to_packer_slow, $to_packer_fast)}]
    }
    ::pad_search_from $choices [expr {$depth + 1}] [concat $picked $index] $next_flat [expr {$mean + $row_mean}] \
      $next_largest [expr {$moves + $row_moves}] [expr {$reference_slow + $weighted_slow}] \
      [expr {$reference_fast + $weighted_fast}] $next_packer
    incr index
  }
}

# The key of one choice, given as an option index for each partition
proc ::pad_key_of { choices indices } {
  set flat 0.0
  set mean 0.0
  set largest 0.0
  set moves 0
  set reference_slow 0.0
  set reference_fast 0.0
  set packer_row {}
  foreach rows $choices index $indices {
    set row [lindex $rows $index]
    lassign $row pads flavour row_flat row_mean row_largest row_moves slow fast weighted_slow weighted_fast
    set flat [expr {$flat + $row_flat}]
    set mean [expr {$mean + $row_mean}]
    set largest [expr {max($largest, $row_largest)}]
    incr moves $row_moves
    set reference_slow [expr {$reference_slow + $weighted_slow}]
    set reference_fast [expr {$reference_fast + $weighted_fast}]
    if { $packer_row eq "" } {
      set packer_row $row
    } else {
      set to_packer_slow [expr {abs($slow - [lindex $packer_row 6]) / [dict get $::offset_budget slow]}]
      set to_packer_fast [expr {abs($fast - [lindex $packer_row 7]) / [dict get $::offset_budget fast]}]
      set flat [expr {$flat + max(0.0, $to_packer_slow - 1.0)}]
      set largest [expr {max($largest, $to_packer_slow, $to_packer_fast)}]
    }
  }
  return [::pad_leaf_key $flat $mean $largest $moves $reference_slow $reference_fast]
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

# The flat reference that a set of latencies predicts, {slow fast} in ps from the top's mean
proc ::predicted_reference { latencies registers } {
  set total [dict get $registers top]
  dict for {name count} $registers {
    if { $name ne "top" } {
      set total [expr {$total + $count}]
    }
  }
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    dict for {name values} $latencies {
      set sum [expr {$sum + [dict get $registers $name] * [dict get $values $corner]}]
    }
    lappend result [expr {$sum / $total}]
  }
  return $result
}

# Sets one partition's chain to a number of pads of one flavour. Pads are added at the pin
# as LVT cells (the SLVT cells are kept from the flow's own repair by DONT_USE_CELLS) and
# then take the chosen flavour in place; pads are taken out nearest the pin first, by hand,
# since remove_buffers took out two buffers for one name at u_lane3 (run 024).
proc ::set_pads { inst pads flavour prefix } {
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set present [::pin_pads $pin]
  lassign [$pin getAvgXY] -> x y
  for { set index [llength $present] } { $index < $pads } { incr index } {
    set name ${prefix}_$::pad_added
    insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins [$inst getName]/clk] \
      -buffer_cell [dict get $::pad_cells L] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name
    incr ::pad_added
  }
  foreach name [lrange $present 0 [expr {[llength $present] - $pads - 1}]] {
    set pad [$block findInst $name]
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $pad
    $pin connect $input_net
    odb::dbNet_destroy $output_net
    utl::info FLW 722 "$name taken out in front of [$inst getName]/clk"
  }
  if { [llength [::pin_pads $pin]] != $pads } {
    utl::error FLW 523 "[$inst getName]/clk has [llength [::pin_pads $pin]] pads, not $pads."
  }
  if { $flavour eq "" } {
    return 0
  }
  set cell [[ord::get_db] findMaster [dict get $::pad_cells $flavour]]
  if { $cell eq "NULL" } {
    utl::error FLW 522 "[dict get $::pad_cells $flavour] is not in the libraries (ADDITIONAL_LEFS)."
  }
  set swapped 0
  foreach name [::pin_pads $pin] {
    set pad [$block findInst $name]
    if { [[$pad getMaster] getName] ne [$cell getName] } {
      $pad swapMaster $cell
      incr swapped
    }
  }
  return $swapped
}
set ::pad_added 0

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

proc ::report_reference { id when latencies registers } {
  lassign [::predicted_reference $latencies $registers] slow fast
  set counts [lmap name [dict keys $registers] { expr {"$name [dict get $registers $name]"} }]
  utl::info FLW $id [format "%s: register mean of all levels %+.1f ps from the top's mean at SS and %+.1f ps at FF, by register counts %s (aim %+.1f and %+.1f, within %.1f and %.1f)" \
    $when $slow $fast [join $counts ", "] -[dict get $::reference_allowance slow] -[dict get $::reference_allowance fast] \
    [dict get $::reference_budget slow] [dict get $::reference_budget fast]]
}

# Repair on the routed database
#
# Reads the detailed route as saved before this step (5_2_route_drt.odb), so the step can
# be run again from it, and writes 5_2_route_eco.odb. Slew, capacitance, setup and hold are
# judged with the parasitics that eco_extract.tcl wrote from the routed wires, at the slow
# and fast corners. Only new, resized and moved cells are legalized, and only the nets
# whose pins changed get new guides.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] hold_delays.tcl]

# A new session starts with every cell allowed. Without the platform's list, slew repair
# used delay cells as wire buffers and took 157 ps from a scan port's path (run 018).
set_dont_use $::env(DONT_USE_CELLS)

# The parasitics name a net's nodes after the net, so a net that shares its name with an
# instance (the clock hooks' buffers) loses its pins when read back.
source [file join [file dirname [info script]] final_names.tcl]

set block [ord::get_db_block]

proc ::read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ::report_state { stage } {
  puts "$stage:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 702 [format "%s: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# pins of every net, with the places and footprints of their cells
# The kit's threshold-voltage flavors of a cell differ only in their implant layers, so a
# swap between them leaves every pin where it was and the net's wires valid.
proc ::footprint { master } {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "" name
  return $name
}

proc ::net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [::footprint [$inst getMaster]] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Routing guides of every net. The incremental global route in a new session routes every
# net again and writes new guides for all of them. Nets that the repair left alone get
# their old guides back, so that they match their wires.
proc ::guides { } {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set net_guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend net_guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set result [$net getName] $net_guides
  }
  return $result
}

proc ::restore_guides { net saved } {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $saved {
    lassign $entry layer via_layer x_min y_min x_max y_max congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

proc ::signatures { } {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set result [$net getName] [::net_signature $net]
  }
  return $result
}

# before
# The parasitics come before the constraints, because the port budgets count from the
# register nearest the mean clock arrival when the constraints are read. Read the other
# way round, that was a register in another branch than sign-off's, and eg_ready's hold
# at FF read 3 ps better than at sign-off (run 026).
::read_parasitics $::env(RESULTS_DIR)/5_2_route_drt.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LFA_SDC)
set_propagated_clock [all_clocks]
::report_state "routed"
report_check_types -max_slew -max_capacitance -violators -digits 3
set before [::signatures]
set old_guides [::guides]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs with the extracted parasitics
# The last repair aims just inside the limits, so that it changes as few nets as it can.
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5
set ::env(SETUP_SLACK_MARGIN) [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
set ::env(HOLD_SLACK_MARGIN) 3
set mend_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 3}]

# threshold-voltage swaps on the worst setup paths
# A swap leaves every pin and wire in place, while the resizer's own moves, even those it
# takes back, leave the nets they touched without wires, which then need a detailed route
# over the whole level. So the slowest swappable cell of the worst path goes one flavor
# faster until the path meets the setup margin, to a flavour that the session has a
# Liberty view of (the top has the SLVT LEF of every cell but Liberty of its buffers only). The enable stays held for this, because
# the flow's constraints leave it free and it is no functional path.
proc ::faster_master { master } {
  set name [$master getName]
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [string match *$slower $name] } {
      set other [[ord::get_db] findMaster [string range $name 0 end-[string length $slower]]$faster]
      if { $other ne "NULL" && [get_lib_cells -quiet [$other getName]] ne "" } {
        return $other
      }
    }
  }
  return ""
}

set scan_enable [get_ports -quiet scan_en]
if { [llength $scan_enable] } {
  set_case_analysis 0 $scan_enable
}
set swaps 0
while { $swaps < 50 } {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if { $path_end eq "" || [get_property $path_end slack] >= $::env(SETUP_SLACK_MARGIN) } {
    break
  }
  set slowest ""
  set slowest_delay 0
  set previous_arrival ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { $previous_arrival ne "" && [get_property $pin direction] eq "output" && $inst ne "NULL"
         && ![[$inst getMaster] isBlock] && ![regexp {^(S?DF|ICG|DHL|DLL)} [[$inst getMaster] getName]] } {
      set delay [expr {$arrival - $previous_arrival}]
      if { $delay > $slowest_delay && [::faster_master [$inst getMaster]] ne "" } {
        set slowest $inst
        set slowest_delay $delay
      }
    }
    set previous_arrival $arrival
  }
  if { $slowest eq "" } {
    break
  }
  set faster [::faster_master [$slowest getMaster]]
  utl::info FLW 713 [format "%s: %s to %s on a path of %.1f ps slack" [$slowest getName] \
    [[$slowest getMaster] getName] [$faster getName] [get_property $path_end slack]]
  $slowest swapMaster $faster
  incr swaps
}
if { [llength $scan_enable] } {
  unset_case_analysis $scan_enable
}
utl::info FLW 714 "$swaps threshold-voltage swaps"
::report_state "swapped"

# The level's own edits come before the incremental global route. Inside it, taking out a
# buffer makes the router merge the two nets' routes, which failed on the top's clock pad
# at u_packer (GRT-0703, run 024).
if { [env_var_exists_and_non_empty LFA_ECO_TCL] } {
  source $::env(LFA_ECO_TCL)
}

# The resizer warns that it has no estimate of its own (EST-0027). It then times the new
# nets without wire, which is close enough for the short nets of a last repair.
global_route -start_incremental
repair_design_helper

# Setup repair resizes and swaps cells in place, on nets whose extracted wires it knows.
# A clone or a new buffer gets a net without wire here, which reads too fast: run 026
# cloned a leaf of eg_ready's buffer tree as a BUFx4 that then drove 17 loads in 66 ps
# and left setup -8.0 ps after the detailed route.
set ::env(SKIP_GATE_CLONING) 1
repair_timing_helper -setup -skip_buffering
# Hold delay cells of the LVT and RVT flavours only: the top also loads SLVT buffers, for its
# partition clock pads alone.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Endpoints that the hold repair leaves short get a delay cell in front of their data pin,
# where it delays no other path. A buffer that the repair puts on a shared net speeds up
# the net's other loads: on the top's eg_ready tree, 82 of them took the worst hold from
# -0.1 to -2.2 ps against an aim of +12 (run 023). So the repair aims just above zero, and
# the delay cells take each endpoint to the level's own aim. Where the hold cell would
# take the pin's setup slack under its floor, a buffer is tried in its place. The floor is
# 3 ps, or ECO_MEND_SETUP: the detailed route after the repair took up to 3 ps from the
# top's eg_ready endpoints (run 026), so the top keeps 6.
#
# Where neither fits, the short path often reaches the endpoint's own gates by another
# input than the long one: eg_ready comes to each eg_data mux by a fast inverter and by
# the slow buffer tree of the load enable (run 026). The delay cell then goes in front of
# the input that the short path takes, one gate back at a time, and stays where the
# endpoint keeps its setup floor. Where that fails too, the endpoint keeps whichever
# of the cells at its data pin, or none, misses its aims by the least, and is reported.
proc ::pin_driver_inst { pin } {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc ::insert_mend { pin master } {
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] -> x y
  set name hold_mend_$::mend_count
  incr ::mend_count
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $master \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
  set cell [::pin_driver_inst $pin]
  if { $cell eq "NULL" || ![string match ${name}* [$cell getName]] } {
    utl::error FLW 718 "The delay cell in front of [get_full_name $pin] was not found."
  }
  return $cell
}

# taken out by hand, since remove_buffers left an empty net that stopped the check for
# unrouted nets after a 33-minute detailed route (run 023)
proc ::take_out_mend { pin cell } {
  set db_pin [sta::sta_to_db_pin $pin]
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm Y] getNet]
  $db_pin disconnect
  odb::dbInst_destroy $cell
  $db_pin connect $input_net
  if { [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0 } {
    odb::dbNet_destroy $output_net
  }
}

# inputs on the endpoint's shortest path whose gate drives nothing but the way to it,
# nearest first
proc ::own_short_inputs { pin } {
  set inputs {}
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if { $path_end eq "" } {
    return $inputs
  }
  set points [lreverse [get_property $path_end points]]
  set load [sta::sta_to_db_pin $pin]
  foreach point [lrange $points 1 end] {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin direction] ne "input" || [get_cells -quiet -of_objects $point_pin] eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    set output_net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if { [regexp {^(S?DF|ICG|DHL|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]
         || [llength [$output_net getITerms]] != 2 || [llength [$output_net getBTerms]] } {
      break
    }
    set driven_load [lindex [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if { $driven_load ne $load } {
      break
    }
    lappend inputs $point_pin
    set load [sta::sta_to_db_pin $point_pin]
  }
  return $inputs
}

set mend_cells {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set mend_setup [expr {[env_var_exists_and_non_empty ECO_MEND_SETUP] ? $::env(ECO_MEND_SETUP) : 3.0}]
set ::mend_count 0
set mended 0
set at_inputs 0
set skipped {}
foreach round {1 2 3} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max [expr {$mend_margin - 0.5}]] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if { [get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""
         || [lsearch -exact -index 0 $skipped $name] >= 0 } {
      continue
    }
    lappend short $pin
  }
  if { ![llength $short] } {
    break
  }
  foreach pin $short {
    set options [list [list "" [get_property $pin slack_max] [get_property $pin slack_min]]]
    set cell [::insert_mend $pin [lindex $mend_cells 0]]
    set fits 0
    foreach master $mend_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      lappend options [list $master [get_property $pin slack_max] [get_property $pin slack_min]]
      if { [get_property $pin slack_max] >= $mend_setup } {
        set fits 1
        break
      }
    }
    if { $fits } {
      incr mended
      continue
    }
    ::take_out_mend $pin $cell

    # in front of the short path's own inputs
    set hold_before [get_property $pin slack_min]
    foreach input [::own_short_inputs $pin] {
      set cell [::insert_mend $input [lindex $mend_cells 0]]
      if { [get_property $pin slack_max] >= $mend_setup && [get_property $pin slack_min] > $hold_before + 1.0 } {
        utl::info FLW 727 [format "Hold endpoint %s: delay cell in front of %s, setup %.1f ps, hold %.1f ps" \
          [get_full_name $pin] [get_full_name $input] [get_property $pin slack_max] [get_property $pin slack_min]]
        set fits 1
        break
      }
      ::take_out_mend $input $cell
    }
    if { $fits } {
      incr mended
      incr at_inputs
      continue
    }

    # No place leaves the setup floor. Of the pin as it was and with each cell, the
    # one kept misses its aims by the least, and the pin gets no further round.
    set best ""
    set best_score ""
    foreach option $options {
      lassign $option master setup hold
      set score [expr {min($setup - $mend_setup, $hold - $mend_margin)}]
      if { $best_score eq "" || $score > $best_score } {
        set best $option
        set best_score $score
      }
    }
    lassign $best master setup hold
    lappend skipped [list [get_full_name $pin] $master $setup $hold]
    if { $master ne "" } {
      ::insert_mend $pin $master
      incr mended
    }
  }
}
utl::info FLW 716 "$mended delay cells for short hold endpoints, $at_inputs of them in front of a gate input, [llength $skipped] endpoints short of setup"
foreach entry $skipped {
  lassign $entry name master setup hold
  utl::warn FLW 717 [format "Hold endpoint %s: no delay cell leaves its setup floor; %s kept, setup %.1f ps, hold %.1f ps" \
    $name [expr {$master eq "" ? "none" : $master}] $setup $hold]
}

# Only the delay cells of this repair go beside their loads. Moving the routed ones as
# well changed 190 nets for a repair of 3 buffers, and the router then did not converge
# (run 021).
::move_hold_delays $placed

# Cells that the repair left alone are locked, so legalization moves only the new and
# resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new routes for the nets whose pins changed
set after [::signatures]
set changed [dict create]
dict for {name signature} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $signature } {
    dict set changed $name 1
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend moved $inst
  }
}
utl::info FLW 703 "[dict size $changed] nets and [llength $moved] cells changed by the repair"

proc ::destroy_wires { names } {
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# A net that the repair left with fewer than two pins would stop the router's last check.
# Empty ones go, and one with a single pin is an error.
set emptied 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $before [$net getName]] } {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if { $terms == 0 } {
    set after [dict remove $after [$net getName]]
    set changed [dict remove $changed [$net getName]]
    odb::dbNet_destroy $net
    incr emptied
  } elseif { $terms == 1 } {
    utl::error FLW 719 "The repair left net [$net getName] with one pin."
  }
}
utl::info FLW 720 "$emptied empty nets of the repair removed"

# Nets that lost their wires in the repair are routed again too.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set changed [$net getName] 1
  }
}
utl::info FLW 715 "[dict size $changed] nets to route again"

::destroy_wires [dict keys $changed]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set restored 0
dict for {name signature} $after {
  if { ![dict exists $changed $name] && [dict exists $old_guides $name] } {
    ::restore_guides [$block findNet $name] [dict get $old_guides $name]
    incr restored
  }
}
utl::info FLW 705 "$restored unchanged nets keep their guides"

# Only the changed nets lose their wires, and the router starts from the detailed route.
# Where it stops on a pin without access point (DRT-1231) on a net that the repair left
# alone, that net loses its wire too and the router runs again. Routing every signal
# net again from its guides also works, and costs a whole detailed route (about 30 min
# for the packer on 4 threads, run 018); ECO_REROUTE=all selects it.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
set reroute [expr {[env_var_exists_and_non_empty ECO_REROUTE] ? $::env(ECO_REROUTE) : "changed"}]
# A level whose repair routes every net again may give the router its own thread count
# (ECO_NUM_CORES), set only here so that the repair itself runs as before. In the full
# build this step runs alone on the machine, after the other partition's views.
if { [env_var_exists_and_non_empty ECO_NUM_CORES] } {
  set_thread_count $::env(ECO_NUM_CORES)
}
if { $reroute ne "all" && [dict size $changed] == 0 } {
  utl::info FLW 712 "No net changed, so the detailed route stands as it was"
} elseif { $reroute eq "all" } {
  ::destroy_wires [dict keys $after]
  utl::info FLW 707 "[dict size $after] signal nets routed again from their guides"
  detailed_route {*}$route_args
} else {
  utl::info FLW 708 "[dict size $changed] changed nets routed again"
  set attempts 0
  while { [catch { detailed_route {*}$route_args } message] } {
    # The error carries only its number, and the pin is named in the log line before it.
    flush stdout
    set pin_name ""
    set logs [lsort -command { apply {{a b} { expr {[file mtime $a] - [file mtime $b]}} } } \
      [glob -nocomplain $::env(LOG_DIR)/*.log]]
    if { [llength $logs] } {
      set stream [open [lindex $logs end]]
      foreach {- found} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
        set pin_name $found
      }
      close $stream
    }
    if { $pin_name eq "" || [incr attempts] > 10 } {
      utl::error FLW 709 "Detailed routing of the repair stopped: $message"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" } {
      utl::error FLW 710 "No instance for pin $pin_name: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::info FLW 711 "Net [$net getName] at $pin_name loses its wire after: $message"
    ::destroy_wires [list [$net getName]]
  }
}
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed -verbose] } {
  utl::error FLW 704 "The repaired design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb

# after, with the database already written, because extraction rewrites the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
::read_parasitics $::env(RESULTS_DIR)/5_2_route_eco.spef
::report_state "repaired"
report_check_types -max_slew -max_capacitance -violators -digits 3

# Threshold-voltage trim of the last setup and hold endpoints, one corner a session
#
# The repair judges both corners in one session. Here each corner is loaded alone, as
# sign-off does, with its parasitics and constraints read in sign-off's order. Only cells that drive nothing but the path to
# one endpoint change, and only between flavors of one footprint, so every pin and wire
# stays where it is and the extracted parasitics still hold.
#
# TRIM_STEP, with CORNERS naming the one corner of the session:
#   find (slow)     endpoints under the margin for setup
#   measure (fast)  adds those under the margin for hold, and the hold slack of every choice
#   apply (slow)    the setup slack of every choice, the choice kept, 5_2_route_trim.odb
#   check (fast)    the hold slack that the kept choice leaves

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(TRIM_STEP)
load_design [expr {$step eq "check" ? "5_2_route_trim.odb" : "5_2_route_eco.odb"}] 5_1_grt.sdc
source [file join [file dirname [info script]] final_names.tcl]

# The parasitics come before the constraints, because the port budgets count from the
# register nearest the mean clock arrival when the constraints are read. Read the other
# way round, that was a register in another branch, and eg_ready's hold at FF read 3 ps
# better than at sign-off.
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::HOLD_SCAN_EN 1
source $::env(LFA_SDC)
set_propagated_clock [all_clocks]

set margin 3.0
set corner $::env(CORNERS)
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set endpoint_file $::env(RESULTS_DIR)/trim_endpoints.txt
set hold_file $::env(RESULTS_DIR)/trim_hold.txt

proc ::slack { name } {
  return [get_property [get_pins $name] slack_$::kind]
}

proc ::short_endpoints { } {
  set names {}
  foreach path_end [find_timing_paths -path_delay $::kind -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::margin] {
    set pin [get_property $path_end endpoint]
    if { [get_ports -quiet [get_full_name $pin]] eq "" && [get_cells -quiet -of_objects $pin] ne "" } {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

proc ::read_lines { file } {
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lmap line $lines { expr {$line eq "" ? [continue] : $line} }]
}

# Cells that drive the endpoint alone, back from it, up to four
proc ::own_cells { name } {
  set cells {}
  set todo [list [sta::sta_to_db_pin [get_pins $name]]]
  while { [llength $todo] && [llength $cells] < 4 } {
    set iterm [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] } {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" || [[$driver getMaster] isBlock]
         || [regexp {^(S?DF|ICG|DHL|DLL)} [[$driver getMaster] getName]] } {
      continue
    }
    lappend cells $driver
    foreach input [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
                     [$driver getITerms]] {
      if { [$input isInputSignal] } {
        lappend todo $input
      }
    }
  }
  return $cells
}

# every flavor of the cell's footprint that this session has a Liberty view of
proc ::flavors { inst } {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" footprint
  set found {}
  foreach flavor {R L} {
    set name ${footprint}_ASAP7_75t_$flavor
    if { [[ord::get_db] findMaster $name] ne "NULL" && [get_lib_cells -quiet $name] ne "" } {
      lappend found $name
    }
  }
  return $found
}

# every choice of flavors for the endpoint's own cells, as lists of master names
proc ::choices { cells } {
  set result {{}}
  foreach inst $cells {
    set longer {}
    foreach choice $result {
      foreach flavor [::flavors $inst] {
        lappend longer [concat $choice [list $flavor]]
      }
    }
    set result $longer
  }
  return $result
}

proc ::use { cells choice } {
  foreach inst $cells name $choice {
    if { [[$inst getMaster] getName] ne $name } {
      $inst swapMaster [[ord::get_db] findMaster $name]
    }
  }
}

# slack of the endpoint for each choice, keyed by choice
proc ::measure { name } {
  set cells [::own_cells $name]
  set built [lmap inst $cells { [$inst getMaster] getName }]
  set result [dict create]
  foreach choice [::choices $cells] {
    ::use $cells $choice
    dict set result $choice [::slack $name]
  }
  ::use $cells $built
  return [list $cells $built $result]
}

switch $step {
  find {
    set stream [open $endpoint_file w]
    puts $stream [join [::short_endpoints] \n]
    close $stream
  }
  measure {
    set names [lsort -unique [concat [::read_lines $endpoint_file] [::short_endpoints]]]
    set stream [open $endpoint_file w]
    puts $stream [join $names \n]
    close $stream
    set stream [open $hold_file w]
    foreach name $names {
      lassign [::measure $name] cells built slacks
      dict for {choice slack} $slacks {
        puts $stream [list $name $choice $slack]
      }
    }
    close $stream
  }
  apply {
    set hold [dict create]
    foreach line [::read_lines $hold_file] {
      lassign $line name choice slack
      dict set hold $name $choice $slack
    }
    set swaps 0
    foreach name [::read_lines $endpoint_file] {
      lassign [::measure $name] cells built setup
      set best $built
      set best_figure [expr {min([dict get $setup $built], [dict get $hold $name $built])}]
      dict for {choice setup_slack} $setup {
        set figure [expr {min($setup_slack, [dict get $hold $name $choice])}]
        if { $figure > $best_figure + 0.5 } {
          set best $choice
          set best_figure $figure
        }
      }
      utl::info FLW 731 [format "%s: setup %.1f ps and hold %.1f ps as repaired, %.1f and %.1f trimmed" $name \
        [dict get $setup $built] [dict get $hold $name $built] [dict get $setup $best] [dict get $hold $name $best]]
      foreach inst $cells from $built to $best {
        if { $from ne $to } {
          utl::info FLW 732 "[$inst getName]: $from to $to"
          incr swaps
        }
      }
      ::use $cells $best
    }
    utl::info FLW 733 "$swaps threshold-voltage swaps on [llength [::read_lines $endpoint_file]] endpoints"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_trim.odb
  }
  check {
    foreach name [::read_lines $endpoint_file] {
      utl::info FLW 734 [format "%s: hold %.1f ps" $name [::slack $name]]
    }
  }
}

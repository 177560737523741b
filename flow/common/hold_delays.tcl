# Hold delays at their loads

# Hold repair gives every path the one delay cell with the most delay per area
# (HB4xp67) and puts it halfway along the net. Inputs whose minimum delay counts
# from the mean clock arrival miss hold by about 40 ps at SS, because both clock
# paths carry the full insertion delay with its derate (the packer's inputs, the
# top's eg_ready). Where the capture flop sits far from the pin, a repair cell
# halfway drives half the wire, adds about 190 ps at SS and takes the setup
# budget of the input (run 009).

# Each repair cell goes beside its load, where it drives only a short net. Cells
# already within 5 um stay put, so that a later round leaves their routes alone, and so
# do the cells named in keep (a dict keyed by instance name).
proc ::move_hold_delays { { keep {} } } {
  set near [ord::microns_to_dbu 5.0]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^hold\d+$} [$inst getName]] || ![regexp {^HB\dxp67_} [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $keep [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 || [llength [$net getBTerms]] } {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] -> x y
    lassign [[$inst findITerm Y] getAvgXY] -> here_x here_y
    if { abs($x - $here_x) + abs($y - $here_y) <= $near } {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 421 "$moved hold delay cells moved beside their loads"
}

# Each repair cell becomes the fastest delay cell of its kind that leaves every
# endpoint behind it the hold margin at all corners.
proc ::size_hold_delays { } {
  set margin $::env(HOLD_SLACK_MARGIN)
  set sizes {}
  foreach cell [get_cells -quiet hold*] {
    set master [get_property $cell ref_name]
    if { ![regexp {^hold\d+$} [get_full_name $cell]] } {
      continue
    }
    if { ![regexp {^HB(\d)xp67_ASAP7_75t_(\w)$} $master -> size vt] } {
      continue
    }
    set output [get_pins [get_full_name $cell]/Y]
    set kept $master
    for { set smaller 1 } { $smaller < $size } { incr smaller } {
      set candidate HB${smaller}xp67_ASAP7_75t_$vt
      replace_cell $cell [lindex [get_lib_cells $candidate] 0]
      if { [get_property $output slack_min] >= $margin } {
        set kept $candidate
        break
      }
    }
    if { $kept eq $master } {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
    }
    dict incr sizes [string range $kept 0 6]
  }
  utl::info FLW 422 "hold delay cells by size: $sizes"
}

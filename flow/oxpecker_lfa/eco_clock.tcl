# Partition clock offsets on the extracted routes, part of the top's post-route repair

# From the global route to the extracted detailed route the partitions and the top's own
# registers move apart again, by up to 19 ps (run 021). Each partition gets the number of
# delay buffers at its clock pin, added or taken out, that brings it closest to the top
# registers on its edges and, for a lane, to the packer, at SS and FF, as measured on the
# routed wires (clock_latency.tcl). Run 033 compared the partitions with the top's mean
# instead, which its edge registers trailed by 14 to 37 ps, and its pads left three
# edges 31 to 49 ps apart in flat timing.
source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]
set pad_cell BUFx4f_ASAP7_75t_L

set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set packer [lindex [lmap inst $partitions {
  expr {[[$inst getMaster] getName] eq "lfa_packer" ? [$inst getName] : [continue]}
}] 0]
set edges [dict create]
set removable [dict create]
foreach inst $partitions {
  dict set edges [$inst getName] [::edge_registers $inst]
  dict set removable [$inst getName] [llength [::pin_pads [$inst findITerm clk]]]
}
lassign [::edge_offsets $partitions $edges] offsets latencies
::report_offsets 721 before $partitions $edges $offsets $latencies
set counts [::pad_counts $offsets $latencies $removable $packer]
utl::info FLW 723 "delay buffers at the partition clock pins $counts"

set added 0
foreach inst $partitions {
  set pin [$inst findITerm clk]
  set count [dict get $counts [$inst getName]]
  lassign [$pin getAvgXY] -> x y
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins [$inst getName]/clk] -buffer_cell $pad_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_pad_eco_$added
    incr added
  }

  # Pads are taken out by hand, nearest the pin first. remove_buffers took out two buffers
  # for one name at u_lane3 (run 024).
  foreach name [lrange [::pin_pads $pin] 0 [expr {-$count - 1}]] {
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

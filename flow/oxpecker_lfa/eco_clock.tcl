# Partition clock offsets on the extracted routes, part of the top's post-route repair

# From the global route to the extracted detailed route the partitions and the top's own
# registers move apart again, by up to 19 ps (run 021). Each partition gets the number of
# delay buffers at its clock pin, added or taken out, and their flavour (LVT or SLVT, swapped
# in place), that bring it closest to the top registers on its edges and, for a lane, to
# the packer at SS, to the top's mean within the plan's budget at SS and FF, and the register
# mean of all levels, which flat timing takes as its port reference, to its aim at both
# corners, as measured on the routed wires (clock_latency.tcl). Run 033 compared the
# partitions with the top's mean instead, which its edge registers trailed by 14 to 37 ps,
# and its pads left three edges 31 to 49 ps apart in flat timing. Run 035 chose LVT pads
# for the top's mean at FF, which put the flat reference 19 ps late at SS.
source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]

set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set packer [lindex [lmap inst $partitions {
  expr {[[$inst getMaster] getName] eq "lfa_packer" ? [$inst getName] : [continue]}
}] 0]
set edges [dict create]
set flavours [dict create]
foreach inst $partitions {
  dict set edges [$inst getName] [::edge_registers $inst]
  dict set flavours [$inst getName] [lmap name [::pin_pads [$inst findITerm clk]] { ::pad_flavour $name }]
}
lassign [::edge_offsets $partitions $edges] offsets latencies
set registers [::register_counts $partitions]
::report_offsets 721 before $partitions $edges $offsets $latencies
::report_reference 724 before $latencies $registers
lassign [::pad_choice $offsets $latencies $flavours $registers $packer] chains key present_key predicted
utl::info FLW 723 [format "pads and flavour at the partition clock pins %s (key %s, present %s; reference predicted %+.1f ps at SS, %+.1f at FF)" \
  $chains $key $present_key {*}$predicted]

set swapped 0
foreach inst $partitions {
  incr swapped [::set_pads $inst {*}[dict get $chains [$inst getName]] clock_pad_eco]
}
utl::info FLW 725 "$swapped pads swapped to another flavour in place"

# Generator of a bad input for the scan flush: a placed database with one flop cut out of one chain.
# Run as: openroad -exit break_chain.tcl with IN_ODB, OUT_ODB and CHAIN (a scan_in index) in the environment.
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# walk the chain from its scan_in port, through buffers
set net [[$block findBTerm "scan_in\[$::env(CHAIN)\]"] getNet]
set flops {}
while {1} {
  set next ""
  set buffer ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      set next [$iterm getInst]
    } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$next ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  } elseif {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  } else {
    break
  }
}
if {[llength $flops] < 3} {
  error "chain $::env(CHAIN) has [llength $flops] flops, too few to cut one out"
}

# the middle flop's successor now shifts from the flop before it
set middle [expr {[llength $flops] / 2}]
set after [[lindex $flops [expr {$middle + 1}]] findITerm SI]
$after disconnect
$after connect [[[lindex $flops [expr {$middle - 1}]] findITerm QN] getNet]
puts "chain $::env(CHAIN): [[lindex $flops $middle] getName] cut out of [llength $flops] flops"
write_db $::env(OUT_ODB)

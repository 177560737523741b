# Generator of a bad input for the SLVT share report: a level with every third logic cell on its SLVT twin.
# Run as: openroad -exit swap_to_slvt.tcl with IN_ODB and OUT_ODB in the environment (FLOW_HOME optional).
read_db $::env(IN_ODB)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_lef -library $flow_home/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
    continue
  }
  incr seen
  if {$seen % 3 != 0} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped == 0} {
  error "no cell of [$block getName] has an SLVT twin"
}
puts "[$block getName]: $swapped of $seen logic cells moved to SLVT"
write_db $::env(OUT_ODB)

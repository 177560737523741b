# Net names for the final netlist

# Verilog keeps nets and instances in one name space, and the clock tree scripts name
# each buffer they add and its output net alike (sram_clock_0, clock_trunk_0). Such a
# net takes a suffix here, before the final netlist, DEF and parasitics are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } {
    continue
  }
  set new ${name}_net
  while { [$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL" } {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::info FLW 601 "$renamed nets renamed apart from the instances of the same name"

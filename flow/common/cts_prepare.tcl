# Clock tree preparation

# The platform estimates clock wires at the lower layers' resistance. The trunk and
# branches run on M5, so the tree builder sizes them with M5's figures.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the
# flops. Their pins are detached here and joined to the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 401 "[llength $::sram_clock_pins] SRAM clock pins detached from the tree"

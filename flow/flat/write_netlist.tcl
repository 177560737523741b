# Netlist of one level's database, for flat timing before the level is routed

read_db $::env(FLAT_ODB)

# Taps, fillers and decaps have no timing and no Liberty cell in every corner, so they are left out as the
# flow's own final netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# Scan flop replacement, an ORFS hook at floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives nothing, so the scan flops would have no enable"
}

# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have QN only, and every flop already has its
# synchronous reset as logic in front of D, so D, CLK and QN move across unchanged.
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master]} {
      utl::error FLW 902 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "SDFHx${size}_ASAP7_75t_$vt is not loaded"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

utl::info FLW 904 "replaced $replaced flops with scan flops"

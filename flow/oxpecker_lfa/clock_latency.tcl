# Clock latencies shared by the tree balance and the partition offsets on the global routes

# Mean latency of a partition's registers from its clock pin at one corner, in ps, as its
# views give it beside the Liberty view of that corner.
proc ::partition_insertion { master { corner slow } } {
  set lib_file [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */${master}_$corner.lib]
  if { $lib_file eq "" } {
    utl::error FLW 511 "No $corner Liberty view of $master."
  }
  set latency_file [file rootname $lib_file].latency
  if { ![file exists $latency_file] } {
    utl::error FLW 512 "$master has no register latency at $corner ($latency_file)."
  }
  set stream [open $latency_file]
  set value [string trim [read $stream]]
  close $stream
  if { ![string is double -strict $value] } {
    utl::error FLW 517 "$latency_file does not hold a latency."
  }
  return $value
}

# Mean latency of a partition's registers at one corner, in ps.
proc ::partition_latency { inst corner } {
  set pin [get_pins [$inst getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $arrivals clk $corner] * 1e12 + [::partition_insertion [[$inst getMaster] getName] $corner]}]
}

# The latency that the balance compares, with FF weighed twice, since the offset budget
# across a partition edge is 15 ps at FF and 30 ps at SS.
proc ::weighted_latency { slow fast } {
  return [expr {($slow + 2.0 * $fast) / 3.0}]
}

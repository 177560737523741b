# Yosys synthesis of one Oxpecker-LFA level, run by ORFS as SYNTH_SCRIPT

# ABC's area script, which maps for delay too, is used at every level. The speed script left the lane about
# 100 ps short of the period after placement, where the area script met it.
set ::env(ABC_AREA) 1
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The front end hands generate variables of a black-box partition down as parameters of its instances,
# which the partition does not have, so they are dropped.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach {-> name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$box]] {
    setparam -unset $name t:$box
  }
}

# coarse and fine
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args

# lane spine read mux
# Each spine ORs its four macros in RTL order, and the first two stand in the upper row.
# The chain's inner nets are kept, so that the upper pair is merged at its own pins and
# only one wire a bit runs down the spine. Left free, ABC paired macros across the rows
# and the spines overflowed in global routing.
setattr -set keep 1 w:u_bank.g_spine*.merged %ci*:+\$or\[A,Y\] t:\$or %i %co1:+\$or\[Y\] w:* %i \
  w:u_bank.g_spine*.merged %d
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Every register is named after the RTL signal it drives, so that equivalence pairs registers by name.
splitnets
yosys rename -wire t:*DFF*

# flip-flops
# DFFHQx4 has no scan twin, so it is kept out. Flops come from the first threshold voltage in the list only.
set dont_use [concat $lib_dont_use_args -dont_use DFFHQx4_ASAP7_75t_*]
set flop_lib [lsearch -inline -glob $::env(LIB_FILES) *_SEQ_$::env(PRIMARY_VT)_*]
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# logic
# ABC maps to the first threshold voltage only. SLVT then starts at none, and only timing repair adds it.
set other_vt [lmap vt $::env(OTHER_VT) {list -dont_use *_ASAP7_75t_[string map {VT {}} $vt]}]
abc {*}$abc_args {*}[concat {*}$other_vt]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# threshold voltage mix
proc count_cells {pattern} {
  regexp {(\d+) objects} [tee -q -s result.string select -count t:$pattern] -> count
  return $count
}
set cells [count_cells *_ASAP7_75t_*]
set report [open $::env(REPORTS_DIR)/synth_vt.txt w]
foreach {vt suffix} {LVT L RVT R SLVT SL} {
  set count [count_cells *_ASAP7_75t_$suffix]
  puts $report [format "%-5s %7d %6.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $report

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

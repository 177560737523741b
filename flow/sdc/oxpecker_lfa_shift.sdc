# oxpecker_lfa, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 29 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held high for the whole shift, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {eg_valid eg_last eg_data[*] eg_bytes[*]}]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# APB and the pclk chain (165), 5 ns outside
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[165]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[165]}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# other ports on clk, 5 ns outside
set core_inputs [list [get_ports {m*_raw_valid m*_raw_last m*_raw_frame_end m*_raw_data[*] m*_raw_bytes[*]}] \
  [get_ports {m*_seq_valid m*_seq_last m*_seq_data[*] eg_ready scan_en}]]
set core_outputs [list [get_ports {m*_raw_ready m*_seq_ready eg_valid eg_last eg_data[*] eg_bytes[*]}]]
for {set chain 0} {$chain < 165} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# reset pins
# rst_n and presetn are asynchronous and land only on their two-flop synchronizers. Each path is bounded to
# one core period to keep the pin close to its synchronizer, and hold is not timed because the synchronizer
# absorbs any arrival.
set_max_delay 959.6 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB and core crossings
# The functional crossings keep their bound from functional mode, because the same wires are timed here and
# the shift clocks are just as unrelated. Hold is not timed across the asynchronous boundary.
set_max_delay 959.6 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 959.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

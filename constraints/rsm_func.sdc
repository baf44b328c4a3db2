# Functional mode constraints

# Clocks
set core_period 1017.253
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_coder -period 1356.337 [get_ports clk_coder]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_coder}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_coder}]

# Test controls
# Hold scan_en and scan_mode low, because the functional mode runs with the scan multiplexers, reset bypasses and clock-gate
# test enables in their functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the fakeram macros 10% each way, because their Liberty views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# Command stream from L2
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 560 [get_ports {cmd_valid cmd_data[*] cmd_last}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*] cmd_last}]
set_output_delay {*}$outside -max 560 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# RE bus to the precoder
set_output_delay {*}$outside -max 410 [get_ports {re_valid re_data[*] re_last re_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {re_valid re_data[*] re_last re_tag[*]}]
set_input_delay {*}$outside -max 410 [get_ports re_ready]
set_input_delay {*}$outside -min 0 [get_ports re_ready]

# Scan ports of the 15 core chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# Codeword stream from the coder
set outside [at_mean_arrival clk_coder]
set_input_delay {*}$outside -max 610 [get_ports {cw_valid cw_data[*] cw_last}]
set_input_delay {*}$outside -min 0 [get_ports {cw_valid cw_data[*] cw_last}]
set_output_delay {*}$outside -max 610 [get_ports cw_ready]
set_output_delay {*}$outside -min 0 [get_ports cw_ready]

# Scan ports of the coder chain
set_input_delay {*}$outside -max [expr {0.4 * 1356.337}] [get_ports scan_in[15]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$outside -max [expr {0.4 * 1356.337}] [get_ports scan_out[15]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[15]]

# Resets
# Each reset reaches only the clear pins of its synchronizers. A zero input delay on its own clock times the release
# against recovery at those pins. rst_core_n also clears the synchronizer on clk_coder.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_coder 0 [get_ports rst_coder_n]
# Bound the paths from the resets, because they are asserted without a clock and the bound, not the input delay,
# holds their wires to the clear pins short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_coder_n}]
# No removal check at the clear pins, because the second stage holds its zero for a cycle whatever the first stage
# does at release.
set_false_path -hold -from [get_ports {rst_core_n rst_coder_n}]

# Codeword FIFO crossing
# Bound the Gray pointers and the storage read between the two asynchronous clocks, so that the synchronizers see a
# skew well under one period while the crossing stays timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_coder]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_coder] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks, and the synchronizers resolve any early change.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_coder]
set_false_path -hold -from [get_clocks clk_coder] -to [get_clocks clk_core]

# Scan shift mode constraints

# Clocks
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_coder -period $shift_period [get_ports clk_coder]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_coder}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_coder}]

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

# Ports of the core clock
# The resets reach only the clear pins of their synchronizers, so they are timed like data. scan_en and scan_mode are
# left free and timed like the other inputs, because scan_en switches between shift and capture at this mode's
# clocks and drives the scan enables and clock-gate test enables that the flow buffers, and scan_mode drives the
# reset bypasses. Their paths to the coder clock's registers are timed from the core clock as well.
set outside [at_mean_arrival clk_core]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set core_inputs [get_ports [concat {cmd_valid cmd_data[*] cmd_last re_ready rst_core_n scan_en scan_mode} $core_scan_in]]
set core_outputs [get_ports [concat {cmd_ready re_valid re_data[*] re_last re_tag[*]} $core_scan_out]]
set_input_delay {*}$outside -max [expr {0.4 * $shift_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.4 * $shift_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ports of the coder clock
set outside [at_mean_arrival clk_coder]
set coder_inputs [get_ports {cw_valid cw_data[*] cw_last rst_coder_n scan_in[15]}]
set coder_outputs [get_ports {cw_ready scan_out[15]}]
set_input_delay {*}$outside -max [expr {0.4 * $shift_period}] $coder_inputs
set_input_delay {*}$outside -min 0 $coder_inputs
set_output_delay {*}$outside -max [expr {0.4 * $shift_period}] $coder_outputs
set_output_delay {*}$outside -min 0 $coder_outputs

# Codeword FIFO crossing
# Bound the paths between registers of the two clocks as in the functional mode.
set core_registers [all_registers -clock clk_core]
set coder_registers [all_registers -clock clk_coder]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $coder_registers
set_max_delay 1000 -ignore_clock_latency -from $coder_registers -to $core_registers
# The two clock pins are driven independently by the tester, so hold between them is not checked.
set_false_path -hold -from $core_registers -to $coder_registers
set_false_path -hold -from $coder_registers -to $core_registers

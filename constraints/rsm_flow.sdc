# Flow constraints for repair in both modes

source constraints/rsm_func.sdc

# Test controls
# Leave scan_en and scan_mode free, so that repair sees the shift paths through the scan multiplexers and the reset
# bypass and mends their hold. The functional mode holds both low by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports {scan_en scan_mode}]
# The test controls change only between shift and capture, with the clocks at the 100 MHz of the shift mode, which
# times their setup and hold. Against the functional period they would only draw needless repair.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# Resets
# In shift mode the resets reach the synchronizers like data, timed from the mean clock arrival as the shift mode
# times them, so their hold is repaired here as well, although the functional mode does not check it.
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_coder] 0 [get_ports rst_coder_n]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_coder_n}]

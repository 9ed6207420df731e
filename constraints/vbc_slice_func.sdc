# vbc_slice, functional mode

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The TAP holds test mode low outside test.
set_case_analysis 0 [get_ports test_mode]
# The TAP holds the memory wrappers on the functional path outside BIST mode.
set_case_analysis 0 [get_ports bist_select]

source constraints/vbc_slice_interface.sdc

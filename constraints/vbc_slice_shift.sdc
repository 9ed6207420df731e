# vbc_slice, scan shift

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# shift mode
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode puts the clock gates and resets under scan control.
set_case_analysis 1 [get_ports test_mode]

source constraints/vbc_slice_interface.sdc

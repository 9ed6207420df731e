# vbc_slice, memory BIST at speed

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# BIST mode
# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]
# The TAP holds test mode low while BIST runs.
set_case_analysis 0 [get_ports test_mode]
# The TAP's BIST select holds every memory wrapper on its BIST path.
set_case_analysis 1 [get_ports bist_select]

source constraints/vbc_slice_interface.sdc

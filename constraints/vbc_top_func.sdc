# vbc_top, functional mode

# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The TAP's test-mode register is low outside test.
set_case_analysis 0 [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
# The TAP's BIST-select register keeps the memory wrappers on the functional path.
set_case_analysis 0 [get_pins -of_objects [get_nets bist_select] -filter "direction == output"]

source constraints/vbc_top_interface.sdc
source constraints/vbc_top_crossings.sdc

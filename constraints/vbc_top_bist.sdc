# vbc_top, memory BIST at speed

# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# BIST mode
# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]
# The TAP's test-mode register is low while BIST runs.
set_case_analysis 0 [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
# The TAP's BIST-select register holds every memory wrapper on its BIST path.
set_case_analysis 1 [get_pins -of_objects [get_nets bist_select] -filter "direction == output"]

source constraints/vbc_top_interface.sdc
source constraints/vbc_top_crossings.sdc

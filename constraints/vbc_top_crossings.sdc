# Clock crossings

# AHB requests reach the core through vbc_sync and a held word. The bound
# keeps the word within one core cycle of its synchronized request.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The word is held until acknowledged, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledges, read data and status return through vbc_sync and held words.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Held words again, so no hold check into hclk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

source constraints/vbc_top_tap_crossings.sdc

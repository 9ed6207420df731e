# TAP crossings

# BIST start and select leave tck through a request/acknowledge handshake and
# the records return the same way, each word held until acknowledged. The
# bound keeps the word within one core cycle of its qualifier.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Handshake words are held stable, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# Records and acknowledges into tck are held until tck captures them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Held words again, so no hold check into tck.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

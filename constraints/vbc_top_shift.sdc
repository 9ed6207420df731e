# vbc_top, scan shift

# Every scanned clock runs at the shift rate from its own port, in phase, so
# chains that pass from one clock to another through a lockup latch are timed.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The TAP's test-mode register puts clock gates and resets under scan control.
set_case_analysis 1 [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

source constraints/vbc_top_interface.sdc

# The TAP stays asynchronous to the scan clocks during shift.
source constraints/vbc_top_tap_crossings.sdc

# With scan_en high every scan flop takes its scan input, so in shift the
# data pins of scan flops capture nothing. The kit's scan flop times D
# whatever its scan enable, so the functional crossings between core_clk and
# hclk (held words and synchronizers, bounded in func and bist by the
# crossings' constraints) lose their hold check here at those data pins only,
# and keep a setup bound of one shift cycle. Scan
# paths between the two clocks run through lockup latches into SI and stay
# timed, as do the data pins of registers without scan.
# Before scan insertion there are no scan flops, and these apply to stitched
# netlists only.
if {[llength [get_cells -quiet scan_lockup_*]]} {
    # The exceptions name the data pins of each capturing clock's scan flops
    # as endpoints. Given as -through points, the same pins kept sign-off's
    # timing of this mode busy for more than 75 minutes at the top.
    foreach {launch capture} {hclk core_clk core_clk hclk} {
        set scan_data_pins {}
        foreach flop [all_registers -cells -clock [get_clocks $capture]] {
            if {[string match SDFH* [get_property $flop ref_name]]} {
                lappend scan_data_pins [get_pins -of_objects $flop -filter "name == D"]
            }
        }
        # Data pins of this clock's scan flops, from the other clock: bounded
        # by one shift cycle for setup, as a crossing needs, and no hold.
        set_max_delay 10000 -ignore_clock_latency -from [get_clocks $launch] -to $scan_data_pins
        # hold of the same crossings at the scan flops' data pins
        set_false_path -hold -from [get_clocks $launch] -to $scan_data_pins
    }
}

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

# Before the chains are stitched, the scan outputs are tied low and no
# scan path exists, so the exceptions below apply to stitched netlists: the
# top's own, or any top whose flow reads the routed slices' views, which
# carry the slices' chains (slices_stitched, set by the flow).
if {[llength [get_cells -quiet scan_lockup_*]] || [info exists ::slices_stitched]} {
    # Outside shift, scan_en is held low and scan_out carries no meaning
    # (Interface of lautoka-vbc, Test access), so nothing reads it: its budget binds in
    # shift mode only. The last element of each chain is a falling-edge lockup
    # latch, which a full-cycle budget would otherwise judge as a half-cycle path.
    set_false_path -to [get_ports {scan_out[*]}]
    # The same holds for scan_in, at the ports and at the slices' pins, whose
    # views time them against the slice's clock.
    set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
    # Chain 0 starts on an hclk register, so that path is a crossing and
    # needs a bound. Its budget counts from core_clk's mean arrival at the
    # registers, which the core tree puts about 650 ps after hclk's, so a
    # core-cycle bound could not be met by any wiring. Outside shift the path
    # carries nothing, and it is bounded here by one cycle of its capturing
    # clock, hclk; in shift it is timed against both clocks in phase.
    set_max_delay 2500 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks hclk]
    set_false_path -to [get_pins -of_objects [get_cells gen_slice*] -filter "name =~ scan_in*"]
}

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

# Before the chains are stitched, the scan outputs are tied low and no
# scan path exists, so the exceptions below apply to stitched netlists.
if {[llength [get_cells -quiet scan_lockup_*]]} {
    # Outside shift, scan_en is held low and scan_out carries no meaning
    # (Interface of lautoka-vbc, Test access), so nothing reads it: its budget binds in
    # shift mode only. The last element of each chain is a falling-edge lockup
    # latch, which a full-cycle budget would otherwise judge as a half-cycle path.
    set_false_path -to [get_ports {scan_out[*]}]
}

# Setup and hold repair on the clock tree, at SS and FF

source flow/common.tcl
read_views $build_dir/11_scan.odb {slow fast}

# Port budgets follow the tree, so the SDC is read once it exists.
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Clock branches evened out
# The tree stage can only delay a branch of our own, so one that comes out
# later than its target stays so: the pixel skids' leaves, padded to the
# latest of them, came at 820.0 ps against a target of 767.6 ps (top-r12).
# Every branch, the slices and the tree builder's registers are brought to
# one reference here, as at global route.
if {[llength $blocks]} {
    source flow/branch_balance.tcl
    set_propagated_clock [all_clocks]
    add_branch_delays [branch_delays [branch_groups]] cts
    detailed_placement
    estimate_parasitics -placement
    branch_delays [branch_groups]
}
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# BIST is timed at speed with the functional paths. Scan enable stays low
# for setup, because it only switches at the shift rate. Shift hold is
# repaired apart with scan enable high: the repair leaves alone any endpoint
# that misses setup, and a flop's functional input would otherwise keep its
# scan input from being repaired.
release_test_controls
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
# Routing cost the slice's worst paths 48 ps against these estimates
# (slice-route-4: +8.3 ps here, -39.9 ps at global route), so setup is
# repaired with that much margin.
set tree_setup_margin 40

# At the top, a repair of every failing endpoint with margin ran for over
# ten minutes a pass in full arrival updates (runs top-route and top-r8). A
# fifth of them in three passes without margin took top-r8's tree from
# -91.7 to -79.1 ps, TNS -63.4 to -39.1 ns, in 7 minutes at 8 threads.
if {[llength $blocks]} {
    repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 3
} else {
    repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -max_passes 10
}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
unset_case_analysis [get_ports scan_en]
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair, BIST and shift free"
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
hold_test_controls
puts "functional mode"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build_dir/12_cts_repair.odb

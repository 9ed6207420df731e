# Global route, repair on its parasitics, antennas

source flow/common.tcl
read_views $build_dir/12_cts_repair.odb {slow fast}

set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Branch delays that the measuring session found, ahead of the route
if {[llength $blocks]} {
    source flow/branch_balance.tcl
    set delays_file $build_dir/branch_delays.txt
    if {![info exists ::env(BRANCH_MEASURE)]} {
        set channel [open $delays_file]
        set delays [string trim [read $channel]]
        close $channel
        puts "branch balance: adding $delays"
        add_branch_delays $delays route
        detailed_placement
    }
}

# layers and their capacity
set_routing_layers -signal $global_route_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach layer $global_route_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}

# The tree builder gives the root net of every subtree double spacing. With
# some 500 small gated subtrees the router spent minutes per pass trying to
# keep those rules in a few crowded spots, so they are taken off.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr relaxed
    }
}
puts "global route: non-default rule taken off $relaxed clock nets"

global_route \
    -congestion_report_file $build_dir/congestion.rpt \
    -congestion_iterations 50 \
    {*}$global_route_options \
    -verbose

estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Branch balance on the router's parasitics
# The tree builder's tree runs on long wires, and the branches of our own
# mostly on compact delay chains, so routed wires slow the first more
# (top-r7: the crossbar's gated entries, then on the tree, came 150 ps
# after the crossbar's own branch at FF, and 6,907 endpoints missed hold).
# A first session routes the block and measures each branch against the
# tree's registers, and the second adds that delay at each branch's root
# before it routes (top-r8: branches 30 to 107 ps early and 6,773 hold
# misses, against 14 ps early to 35 ps late and 1,397 misses with the
# delays). Delay added within one session left the resizer's parasitics
# inconsistent (EST-0104), and its insert_buffer crashed in the detailed
# placer. The ECO evens out what is left on extracted parasitics.
if {[llength $blocks]} {
    set_propagated_clock [all_clocks]
    set groups [branch_groups]
    set measured [branch_delays $groups]
    if {[info exists ::env(BRANCH_MEASURE)]} {
        set channel [open $delays_file w]
        puts $channel $measured
        close $channel
        exit
    }
}

# Electrical and hold repair on global-route parasitics. At the slice setup
# is left to the ECO on extracted parasitics: a setup repair here took the
# slice from -83 to -195 ps once the moved cells were legalized and routed
# again. The top repairs setup narrowly, as at the tree stage, because its
# crossbar loop lost 154 ps from the tree stage's estimates to the router's
# wires (top-r9: -40.9 to -194.7 ps, on cells sized for shorter wires), and
# detailed routing starts only with timing nearly met. Only the nets that
# repair touched are routed again.
# The incremental routes take the main route's options too. Without them
# top-r13 went from -83.6 ps after the setup repair to -231.1 ps once the
# repaired nets were routed again, with 695 ps of slew where a slice output
# ran 226 um on M2. With them the same database ended at -30.2 ps (top-r13i).
release_test_controls
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental {*}$global_route_options
repair_design -slew_margin 10 -cap_margin 10
if {[llength $blocks]} {
    repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 3
}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$global_route_options -congestion_report_file $build_dir/congestion_repair.rpt

# The repaired nets' new routes are longer than the resizer's estimate:
# top-r8b kept 46 pins over the slew limit, up to 509 ps, all on buffers that
# repair_design had placed (place29754, wire41981). Up to two more rounds
# repair the electrical misses on the router's own parasitics.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "global route: $electrical slew or capacitance misses before round $round"
    if {$electrical == 0} break
    global_route -start_incremental {*}$global_route_options
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental {*}$global_route_options -congestion_report_file $build_dir/congestion_repair.rpt
}

# no guide may use a closed layer
set closed_use 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in $global_route_closed_layers} { incr closed_use }
    }
}
if {$closed_use} { error "$closed_use route guides on the closed layers $global_route_closed_layers" }

# ASAP7's technology LEF has no antenna rules, so this finds nothing today.
check_antennas

estimate_parasitics -global_routing
if {[llength $blocks]} { branch_delays $groups }
puts "after repair, BIST free"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "shift"
set_case_analysis 1 [get_ports scan_en]
report_worst_slack -min -digits 1
hold_test_controls
puts "functional mode"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# worst paths on the router's parasitics, for the record of the run
set report $build_dir/global_route_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end >> $report

write_db $build_dir/13_global_route.odb

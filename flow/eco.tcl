# Timing ECO on the routed database, from extracted parasitics

source flow/common.tcl
read_views $build_dir/14_detail_route.odb {slow fast}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $global_route_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach layer $global_route_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}
define_process_corner -ext_model_index 0 X
set spef $build_dir/eco.spef

# The kit has one extraction rule set, so both corners read the same SPEF.
# The SDC measures the tree from these parasitics, and its set_load is timed
# only once the SPEF is read again.
proc load_parasitics {} {
    global rcx_rules spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}
load_parasitics
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} { read_spef -corner $corner $spef }

# Misses in functional timing with BIST free, as in repair, and in hold
# in shift mode as well.
proc misses {} {
    global test_controls
    foreach port $test_controls { unset_case_analysis [get_ports $port] }
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 1 [get_ports scan_en]
    set shift_hold [sta::worst_slack_cmd min]
    foreach port $test_controls { set_case_analysis 0 [get_ports $port] }
    puts [format "eco: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew or capacitance misses" \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $shift_hold] $electrical]
    return [expr {$setup < 0 || $hold < 0 || $shift_hold < 0 || $electrical > 0}]
}

if {[misses]} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # repairs on the routed parasitics
    global_route -start_incremental
    foreach port $test_controls { unset_case_analysis [get_ports $port] }
    set_case_analysis 0 [get_ports scan_en]
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 3
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin 2
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin 2
    unset_case_analysis [get_ports scan_en]
    set_dont_use $hold_buffers
    foreach port $test_controls { set_case_analysis 0 [get_ports $port] }

    # Unchanged cells are locked, so that only new and resized cells move.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    puts "eco: [llength $changed] new or resized cells"

    # The incremental global route gives every net new guides, and the
    # detailed router then routes every net again. Routed over the old
    # wires, it reported 931,632 violations at 30% (run slice-route-2), so
    # every signal wire is removed first and the whole block routed anew
    # on the guides.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: wires of $rerouted nets removed"
    global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route \
        -output_drc $build_dir/eco_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    set channel [open $build_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "eco: detailed route, $violations violations"
    check_antennas

    # Extraction turns the router's patches into wires that the GDS writer
    # draws differently (run slice-route-3), so the database is written first.
    write_db $build_dir/15_eco.odb
    load_parasitics
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    misses
} else {
    # The database in memory has been extracted, so the routed one is kept.
    file copy -force $build_dir/14_detail_route.odb $build_dir/15_eco.odb
}

# Threshold-swap ECO on the routed database: the last setup misses, with no
# new routing

# The ECO's route draws every signal wire again, and the wires it draws move
# timing by tens of picoseconds on nets that the ECO never touched: in run
# slice-route-6 the ECO's repair had every endpoint at +30.1 ps on its
# estimates, and the routed block came out at -35.2 ps at the link table's
# group register. This stage changes only cells' threshold flavours, whose
# LVT and RVT views share footprint and pins, so the routed wires stay valid
# and the extracted parasitics of the ECO's route stay exact. Every swap is
# checked against that before the database is written.
source flow/common.tcl
read_views $build_dir/15_eco.odb {slow fast}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set spef $build_dir/eco.spef
source flow/eco_common.tcl
set block [ord::get_db_block]

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }]
        dict set state [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $state
}

set before [cell_state]
read_parasitics
set ::clock_tree_built 1
read_constraints func
release_test_controls
set_case_analysis 0 [get_ports scan_en]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The resizer's cell swap reports each change to the global router, which
# stopped with signal 11 in GlobalRouter::addDirtyNet on a routed database
# unless it had been started incrementally. It is started and never ended,
# so it routes nothing.
set_routing_layers -signal $global_route_layers -clock $clock_layers
global_route -start_incremental
# A small margin covers the difference between the repair's incremental
# timing and a fresh timing of the written database.
repair_timing -setup -setup_margin 5 -sequence vt_swap -max_passes 20 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# Every change must be a threshold swap in place: the same cell name but
# for its flavour suffix, the same size, place and orientation, and every
# pin on the net it had.
set after [cell_state]
if {[dict size $after] != [dict size $before]} {
    error "threshold ECO: [expr {[dict size $after] - [dict size $before]}] cells added or removed"
}
set swaps 0
dict for {name state} $after {
    if {![dict exists $before $name]} { error "threshold ECO: new cell $name" }
    lassign [dict get $before $name] old_master old_location old_orient old_pins
    lassign $state master location orient pins
    if {$master eq $old_master} continue
    set old_name [$old_master getName]
    set new_name [$master getName]
    regsub {_ASAP7_75t_[A-Z]+$} $old_name {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} $new_name {} new_base
    if {$old_base ne $new_base || [$master getWidth] != [$old_master getWidth] || [$master getHeight] != [$old_master getHeight]
        || $location ne $old_location || $orient ne $old_orient || $pins ne $old_pins} {
        error "threshold ECO: $name changed from $old_name to $new_name other than by threshold"
    }
    incr swaps
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "threshold ECO: %d cells swapped; setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $swaps $setup_before $setup_after $hold_before $hold_after]
hold_test_controls
unset_case_analysis [get_ports scan_en]
write_db $build_dir/16_eco_vt.odb
misses

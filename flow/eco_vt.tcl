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
set swaps_file $build_dir/eco_vt_swaps.txt
if {[info exists ::env(ECO_VT_SWAPS)]} { set swaps_file $::env(ECO_VT_SWAPS) }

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

proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

proc timing {} {
    release_test_controls
    set_case_analysis 0 [get_ports scan_en]
    set figures [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    hold_test_controls
    unset_case_analysis [get_ports scan_en]
    return $figures
}

if {![info exists ::env(ECO_VT_APPLY)]} {
    # First session: the resizer chooses the swaps. It takes the wires off
    # every net of a cell that it swaps (325 nets in slice-route-6), so this
    # session only writes the list, and a second one applies it to the
    # untouched database.
    read_parasitics
    set ::clock_tree_built 1
    read_constraints func
    set before [cell_state]
    # A cell whose own threshold twin is barred from repair (the hold
    # buffers, HB*xp67) is left alone: the resizer otherwise turned such a
    # cell into another family's cell of the same footprint (top-r10,
    # HB4xp67_R to BUFx4_L).
    set untouched 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $dont_use_cells {
            if {[string match $pattern $master]} {
                $inst setDoNotTouch 1
                incr untouched
                break
            }
        }
    }
    puts "threshold ECO: $untouched cells of barred masters left alone"
    release_test_controls
    set_case_analysis 0 [get_ports scan_en]
    # The resizer's cell swap reports each change to the global router,
    # which stopped with signal 11 in GlobalRouter::addDirtyNet unless it
    # had been started incrementally. It is started and never ended.
    set_routing_layers -signal $global_route_layers -clock $clock_layers
    global_route -start_incremental
    # A small margin covers the difference between the repair's incremental
    # timing and a fresh timing of the written database.
    repair_timing -setup -setup_margin 5 -sequence vt_swap -max_passes 20 \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

    # Every change must be a threshold swap in place: the same cell name but
    # for its flavour suffix, the same size, place and orientation, and
    # every pin on the net it had.
    set after [cell_state]
    if {[dict size $after] != [dict size $before]} {
        error "threshold ECO: [expr {[dict size $after] - [dict size $before]}] cells added or removed"
    }
    set swaps {}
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
        lappend swaps [list $name $new_name]
    }
    set channel [open $swaps_file w]
    foreach swap $swaps { puts $channel $swap }
    close $channel
    puts "threshold ECO: [llength $swaps] swaps chosen"
    exit
}

# Second session: the swaps on the ECO's routed database, whose wires must
# all stay.
set wired [wired_nets]
read_parasitics
set ::clock_tree_built 1
read_constraints func
lassign [timing] setup_before hold_before
set channel [open $swaps_file]
set swaps [lsearch -all -inline -not -glob [split [string trim [read $channel]] "\n"] "#*"]
close $channel
set count 0
foreach swap $swaps {
    if {$swap eq ""} continue
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "threshold ECO: cannot swap $name to $master_name" }
    set old_master [$inst getMaster]
    regsub {_ASAP7_75t_[A-Z]+$} [$old_master getName] {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} new_base
    if {$old_base ne $new_base || [$master getWidth] != [$old_master getWidth] || [$master getHeight] != [$old_master getHeight]} {
        error "threshold ECO: $name from [$old_master getName] to $master_name is not a threshold swap"
    }
    $inst swapMaster $master
    incr count
}
if {[wired_nets] != $wired} { error "threshold ECO: [expr {$wired - [wired_nets]}] nets lost their wires" }
read_parasitics
lassign [timing] setup_after hold_after
puts [format "threshold ECO: %d cells swapped; setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d routed nets kept" \
    $count $setup_before $setup_after $hold_before $hold_after $wired]
write_db $build_dir/16_eco_vt.odb
misses

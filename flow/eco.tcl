# Timing ECO on the routed database, from extracted parasitics

source flow/common.tcl
read_views $build_dir/14_detail_route.odb {slow fast}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set spef $build_dir/eco.spef

source flow/eco_common.tcl

# A register hung straight on an inner buffer of a register tree skips the
# leaf level and comes early, with a slow edge when it is far (warp_flit[867],
# 132 um from its buffer and 175 ps at TT in signoff-top-1). It takes the
# nearest leaf of the same tree, or with no leaf within 40 um a clock buffer
# of its own beside it.
proc clock_driver {inst} {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} { return "" }
    foreach iterm [[$clk getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc move_clock_pin {inst leaf why} {
    set clk [$inst findITerm CLK]
    set old [clock_driver $inst]
    $clk disconnect
    $clk connect [[$leaf findITerm Y] getNet]
    puts "eco: [$inst getName] moved from [$old getName] to [$leaf getName], $why"
}

proc clock_moves {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} { dict lappend leaves $tree $inst }
    }
    set moves {}

    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} continue
        set driver [clock_driver $inst]
        if {$driver eq "" || [string match clkbuf_leaf_* [$driver getName]]} continue
        if {![regexp {^clkbuf_[0-9_]+(.+)$} [$driver getName] -> tree] || ![dict exists $leaves $tree]} continue
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] dx dy
        set far [expr {hypot($x - $dx, $y - $dy)}]
        if {$far <= 40 * $dbu} continue
        set nearest ""
        foreach leaf [dict get $leaves $tree] {
            lassign [$leaf getLocation] lx ly
            set distance [expr {hypot($x - $lx, $y - $ly)}]
            if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
        }
        set why [format "%.1f um from its inner buffer, %.1f um from the nearest leaf" [expr {$far / $dbu}] [expr {$best / $dbu}]]
        if {$best <= 40 * $dbu} {
            lappend moves $inst $nearest $why
        } else {
            lappend moves $inst buffer $why
        }
    }

    set moved [dict create]
    foreach {inst leaf why} $moves {
        if {[dict exists $moved [$inst getName]]} continue
        if {$leaf eq "buffer"} {
            buffer_clock_pin $inst [dict size $moved] $why
        } else {
            move_clock_pin $inst $leaf $why
        }
        dict set moved [$inst getName] 1
    }
    return [dict size $moved]
}

# With no leaf near, the register gets a clock buffer of its own beside it.
proc buffer_clock_pin {inst index why} {
    global clock_buffers
    set block [ord::get_db_block]
    set clk [$inst findITerm CLK]
    set old [$clk getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_eco_$index]
    set net [odb::dbNet_create $block clknet_eco_$index]
    $net setSigType CLOCK
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $clk disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $clk connect $net
    global_connect
    puts "eco: [$inst getName] gets [$buffer getName] on [$old getName], $why"
}

# The TAP registers' unused set and reset pins shared one tie cell (53 loads,
# 2.1 ns slew in signoff-top-1), so each load gets a tie of its own.
proc tie_moves {} {
    global tie_high_cell tie_low_cell
    set block [ord::get_db_block]
    set count [llength [$block getInsts]]
    repair_tie_fanout -separation 2 $tie_high_cell/H
    repair_tie_fanout -separation 2 $tie_low_cell/L
    return [expr {[llength [$block getInsts]] - $count}]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set before_nets [$net getName] [net_pins $net] }
}
read_parasitics
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} { read_spef -corner $corner $spef }

# Clock branches evened out on the extracted parasitics, ahead of the
# repairs (see the global route stage)
if {[llength $blocks]} {
    source flow/branch_balance.tcl
    set delays [branch_delays [branch_groups]]
    # the roots' input nets before and after the edits change their pins
    set roots [dict create]
    dict for {group count} $delays {
        if {$count} { dict set roots $group [expr {$group eq "tree" ? [tree_root] : [branch_root $group]}] }
    }
    set root_nets [lmap root [dict values $roots] { [[$root findITerm A] getNet] getName }]
    add_branch_delays $delays eco
    foreach root [dict values $roots] { lappend root_nets [[[$root findITerm A] getNet] getName] }
    read_parasitics $root_nets
}

# The repairs always run, and the misses are reported after routing.
release_test_controls
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
# A dry run leaves out setup repair and detailed routing, to try the edits.
set dry_run [info exists ::env(ECO_DRY_RUN)]
# The full detailed route that follows moves unchanged wires too: in run
# slice-route-5 the repair had every path at +1.7 ps or more, and after the
# route a net of 35 loads that the ECO had not touched (place7386) took
# 80.7 ps to its far load instead of 27.4 ps, which left the link table's
# group register at -41.4 ps, 43 ps below the repair's estimate. The slice
# therefore repairs with the tree stage's 40 ps of margin.
set eco_setup_margin 40
set eco_setup_options {}

# A level with hardened blocks keeps its own ECO settings and steps in a file
# that only its own ECO stage reads, so that changing them leaves the blocks'
# builds alone.
if {[llength $blocks]} { source flow/eco_top.tcl }
if {!$dry_run} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 20 -max_passes 10 {*}$eco_setup_options
}

# Hold at the slices' edges. The slice's timing view has one table for each
# arc, from its slowest path, so the top reads hold at a slice's outputs, and
# at its inputs, more kindly than the flat netlists do: on top-r14e the
# crossbar entries behind slice 3's warp_flit[105] read -26.3 ps with the
# views (signoff-top-4) and -38.5 ps in flat timing at SS
# (scripts/flat_timing.tcl), 7 ps of it inside the slice's arc. For the hold
# repair alone, the registers that a slice output reaches, and the slices'
# own clock pins, get that much more hold uncertainty than the SDC's.
if {[llength $blocks]} {
    set channel [open constraints/${level}_func.sdc]
    set sdc_text [read $channel]
    close $channel
    if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $sdc_text -> hold_uncertainty]} {
        error "no hold uncertainty in constraints/${level}_func.sdc"
    }
    set slice_cells [get_cells -filter "ref_name == [lindex $blocks 0]" *]
    set slice_clock_pins [get_pins -of_objects $slice_cells -filter "is_register_clock"]
    if {[llength $slice_clock_pins] != [llength $slice_cells]} {
        error "slice edges: [llength $slice_clock_pins] clock pins on [llength $slice_cells] slices"
    }
    # the registers whose hold from a slice output is within reach of the margin
    set edge_clock_pins {}
    set reach [expr {$edge_hold_margin + $hold_margin + 10}]
    foreach path_end [find_timing_paths -from $slice_clock_pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $reach] {
        set cell [get_cells -of_objects [get_property $path_end endpoint]]
        if {[get_property $cell ref_name] eq [lindex $blocks 0]} continue
        lappend edge_clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    }
    set edge_clock_pins [lsort -unique $edge_clock_pins]
    set edge_hold [expr {$hold_uncertainty + $edge_hold_margin}]
    set_clock_uncertainty -hold $edge_hold [concat $edge_clock_pins $slice_clock_pins]
    puts "eco: hold uncertainty $edge_hold ps at [llength $edge_clock_pins] registers within $reach ps of hold slack behind slice outputs, and at the [llength $slice_clock_pins] slices' clock pins"
}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 2
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 2
unset_case_analysis [get_ports scan_en]
set_dont_use $hold_buffers
hold_test_controls

# The tree and the tie cells are edited last: made before the repairs,
# these edits left the parasitics or the global route inconsistent for
# them (EST-0104, GRT-0703), and no repair needs them.
clock_moves
tie_moves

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
if {[llength [info procs eco_after_placement]]} { eco_after_placement }
puts "eco: [llength $changed] new or resized cells"

# The cells of every net whose pins or cells changed, for the route step
set aside [dict create]
foreach inst $changed { dict set aside [$inst getName] 1 }
set moved_nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set moved_nets [[$iterm getNet] getName] 1 }
    }
}
set changed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $moved_nets $name] && [dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
    lappend changed_nets $name
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { dict set aside [$inst getName] 1 }
    }
}
puts "eco: [llength $changed_nets] changed nets, [dict size $aside] cells on them"
set channel [open $build_dir/eco_aside.txt w]
puts $channel [join [dict keys $aside] "\n"]
close $channel
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join $changed_nets "\n"]
close $channel
write_db $build_dir/15_eco_placed.odb
if {$dry_run} {
    estimate_parasitics -placement
    misses
}

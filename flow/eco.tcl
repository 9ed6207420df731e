# Timing ECO on the routed database, from extracted parasitics

source flow/common.tcl
read_views $build_dir/14_detail_route.odb {slow fast}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
define_process_corner -ext_model_index 0 X
set spef $build_dir/eco.spef

# The kit has one extraction rule set, so both corners read the same SPEF.
# The SDC measures the tree from these parasitics, and its set_load is timed
# only once the SPEF is read again.
# Placement estimates are made first, so that the repairs below estimate each
# net that they change; every other net keeps its extracted parasitics. With
# the SPEF alone, the resizer took changed nets as wire-load models.
#
# The extracted network is taken out of the database once written, since the
# timer reads it from the SPEF and the repairs' edits need not keep it.
proc load_parasitics {} {
    global rcx_rules spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach net [[ord::get_db_block] getNets] { $net destroyParasitics }
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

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
load_parasitics
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} { read_spef -corner $corner $spef }

# The repairs always run, and the misses are reported after routing.
foreach port $test_controls { unset_case_analysis [get_ports $port] }
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
# A dry run leaves out setup repair and detailed routing, to try the edits.
set dry_run [info exists ::env(ECO_DRY_RUN)]
if {!$dry_run} {
    repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 3
}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 2
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 2
unset_case_analysis [get_ports scan_en]
set_dont_use $hold_buffers
foreach port $test_controls { set_case_analysis 0 [get_ports $port] }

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
puts "eco: [llength $changed] new or resized cells"

# The global router keeps the routed block's guides and routes again only
# the nets that changed. A route of the whole block from scratch overflowed
# (run top-eco-1, and top-route's own netlist with no edit), where stage 13
# had routed the same cells in place. Started before the repairs, the
# incremental route stopped setup repair with GRT-0703, and started after
# them it takes for changed only a net whose pins sit elsewhere than when it
# started. So every cell on a changed net is set 3 um aside while the router
# starts, and put back.
set moved {}
foreach inst $changed { dict set moved [$inst getName] $inst }
set changed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
    incr changed_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { dict set moved [$inst getName] $inst }
    }
}
puts "eco: $changed_nets changed nets, [dict size $moved] cells set aside"
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set aside [expr {3 * [$block getDbUnitsPerMicron]}]
set places {}
dict for {name inst} $moved {
    lassign [$inst getLocation] x y
    lappend places $inst $x $y
    $inst setLocation [expr {$x < $die_centre ? $x + $aside : $x - $aside}] $y
}
set_routing_layers -signal $global_route_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach layer $global_route_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}
global_route -start_incremental
foreach {inst x y} $places { $inst setLocation $x $y }
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

# every pin inside its net's guides, and no guide on a closed layer
set closed_use 0
set uncovered {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in $global_route_closed_layers} { incr closed_use }
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set inside 0
        foreach box $boxes {
            lassign $box left bottom right top
            if {[$pin xMax] >= $left && [$pin xMin] <= $right && [$pin yMax] >= $bottom && [$pin yMin] <= $top} {
                set inside 1
                break
            }
        }
        if {!$inside} { lappend uncovered [$net getName]; break }
    }
}
if {$closed_use} { error "$closed_use route guides on the closed layers $global_route_closed_layers" }
if {[llength $uncovered]} { error "[llength $uncovered] nets with a pin outside their guides: [lrange $uncovered 0 9]" }
write_db $build_dir/15_eco_global_route.odb
if {$dry_run} {
    estimate_parasitics -placement
    misses
    puts "eco: dry run ends before detailed routing"
    exit
}

# Routed over the old wires, the detailed router reported 931,632
# violations at 30% (run slice-route-2), so every signal wire is removed and
# the whole block is routed in detail on the guides.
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

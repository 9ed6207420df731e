# Routing of the ECO's repaired and legalized database

source flow/common.tcl
read_views $build_dir/15_eco_placed.odb {slow fast}
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
set spef $build_dir/eco.spef
source flow/eco_common.tcl
set block [ord::get_db_block]
set dry_run [info exists ::env(ECO_DRY_RUN)]

# The global router keeps the routed block's guides and routes again only
# the nets that changed. A route of the whole block from scratch overflowed
# (run top-eco-1, and top-route's own netlist with no edit), where stage 13
# had routed the same cells in place. Started before the repairs, the
# incremental route stopped setup repair with GRT-0703, and started after
# them it takes for changed only a net whose pins sit elsewhere than when it
# started; a pin taken off and put back does not count (1,004 nets of
# top-r14x kept pins outside their guides). So cells are set 3 um aside
# while the router starts, and put back; the router then routes every net
# of a moved cell again. The slice moves every cell of every changed net
# (eco_aside.txt), the rule it was signed off with. A level with hardened
# blocks (the top) moves one cell of each net that has a pin outside its
# guides (new nets have none), and a changed net whose pins all still lie
# in its guides (a resized cell, a net that lost a load) keeps its guides.
# On top-r14x the nets routed again lost most of their guides on M4 to M7
# to M2 and M3: moving every cell of its 3,842 changed nets cut the guides
# on M4 to M7 by 36%, and one cell of each changed net (2,358 cells) still
# left the 1,262 changed nets that cross the crossbar's outputs at the
# spine's middle with 1,941 guides on M4 where stage 13 had 7,040; the
# detailed route read 11,069 violations after five iterations, 97% of them
# in that window (top-r14: 478). Moving one cell of each of the 1,004 nets
# with a pin outside its guides (666 cells, trial top-r14z) left 1 such net
# and the guides within 2% of stage 13's on every layer from M2 to M7 (M4:
# 108,349 against 109,627; in the window 18,702 against 19,211).
# The routes take the stage 13 options (at the top,
# resistance-aware layers for the worst nets), without which top-r13's
# repaired nets lost 148 ps when they were routed again.
set_routing_layers -signal $global_route_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach layer $global_route_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}

proc signal_net_count {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}

proc cells_to_move {nets} {
    set chosen [dict create]
    foreach net $nets {
        set best ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[dict exists $chosen [$inst getName]]} { set best ""; break }
            set count [signal_net_count $inst]
            if {$best eq "" || $count < $fewest} { set best $inst; set fewest $count }
        }
        if {$best ne ""} { dict set chosen [$best getName] $best }
    }
    return [dict values $chosen]
}

proc route_again {cells} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set step [expr {3 * [$block getDbUnitsPerMicron]}]
    # A FIRM cell (the top's warp port registers, fixed in the north strip)
    # refuses a move (ODB-0359, top-r14x), so it is PLACED while aside.
    set places {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        lappend places $inst $x $y $status
        if {$status in {FIRM LOCKED}} { $inst setPlacementStatus PLACED }
        $inst setLocation [expr {$x < $centre ? $x + $step : $x - $step}] $y
    }
    global_route -start_incremental {*}$::global_route_options
    foreach {inst x y status} $places {
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    global_route -end_incremental {*}$::global_route_options -congestion_report_file [file join $::build_dir congestion_eco.rpt]
}

# nets with a pin outside their guides
proc uncovered_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set boxes [lmap guide [$net getGuides] { $guide getBox }]
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set inside 0
            foreach box $boxes {
                if {[$pin xMax] >= [$box xMin] && [$pin xMin] <= [$box xMax] && [$pin yMax] >= [$box yMin] && [$pin yMin] <= [$box yMax]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

if {[llength $blocks]} {
    set channel [open $build_dir/eco_nets.txt]
    set changed [llength [split [string trim [read $channel]] "\n"]]
    close $channel
    set uncovered [uncovered_nets]
    set cells [cells_to_move $uncovered]
    puts "eco: $changed changed nets, [llength $uncovered] nets with a pin outside their guides, [llength $cells] of their cells set aside"
} else {
    set channel [open $build_dir/eco_aside.txt]
    set cells {}
    foreach name [split [string trim [read $channel]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "cell $name of eco_aside.txt is not in the database" }
        lappend cells $inst
    }
    close $channel
    puts "eco: [llength $cells] cells set aside"
}
route_again $cells

# After the incremental route, 11 nets of top-eco-2 kept guides that miss
# a pin one gcell away, and routing their cells again twice changed nothing.
# The detailed router routed all 11 without a warning, so a few such nets
# are listed and routed on, and many of them stop the stage.
set uncovered [uncovered_nets]
if {[llength $uncovered] > 20} {
    error "[llength $uncovered] nets with a pin outside their guides: [lmap net [lrange $uncovered 0 9] { $net getName }]"
}
foreach net $uncovered {
    puts "eco: [$net getName] has a pin outside its guides, cells [lmap iterm [$net getITerms] { [$iterm getInst] getName }]"
}

set closed_use 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in $global_route_closed_layers} { incr closed_use }
    }
}
if {$closed_use} { error "$closed_use route guides on the closed layers $global_route_closed_layers" }
write_db $build_dir/15_eco_global_route.odb
if {$dry_run} {
    puts "eco: dry run ends before detailed routing"
    exit
}

# Every signal wire is removed and the whole block routed in detail on the
# guides. Routed over the old wires, the detailed router reported 931,632
# violations at 30% (run slice-route-2). With only the changed nets and
# their neighbours' nets removed (4,054 nets on slice-route-4's database),
# it stopped after 45 minutes with DRT-1231 at a pin of an untouched
# register, as it had at 40 minutes with the changed nets alone.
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
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} { read_spef -corner $corner $spef }
misses

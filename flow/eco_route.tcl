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
# started. So the cells of changed nets are set 3 um aside while the router
# starts, and put back.
set_routing_layers -signal $global_route_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach layer $global_route_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}

proc route_again {cells} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set step [expr {3 * [$block getDbUnitsPerMicron]}]
    set places {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend places $inst $x $y
        $inst setLocation [expr {$x < $centre ? $x + $step : $x - $step}] $y
    }
    global_route -start_incremental
    foreach {inst x y} $places { $inst setLocation $x $y }
    global_route -end_incremental -congestion_report_file [file join $::build_dir congestion_eco.rpt]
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

set channel [open $build_dir/eco_aside.txt]
set cells {}
foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cell $name of eco_aside.txt is not in the database" }
    lappend cells $inst
}
close $channel
puts "eco: [llength $cells] cells set aside"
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

# Only the changed nets lose their wires and are routed again in detail,
# with every other wire kept as the detailed route left it. The nets of
# every cell beside a new or resized one go too: kept, such a net stopped
# the router with DRT-1231 at a pin whose access the new neighbour had
# taken (slice-route-4's database). With ECO_FULL_ROUTE set, which the
# Makefile does when the first attempt fails, every wire is routed again.
proc read_names {file} {
    set channel [open $file]
    set names [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
    close $channel
    return $names
}

proc add_nets {inst} {
    global rerouted
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}

set rerouted [dict create]
if {[info exists ::env(ECO_FULL_ROUTE)]} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set rerouted [$net getName] $net }
    }
} else {
    foreach name [read_names $build_dir/eco_nets.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "net $name of eco_nets.txt is not in the database" }
        dict set rerouted $name $net
    }
    foreach net $uncovered { dict set rerouted [$net getName] $net }

    # neighbours within a row and a micron of each new or resized cell
    set halo [ord::microns_to_dbu 1.0]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] $inst
    }
    set row_height [ord::microns_to_dbu 0.27]
    set neighbours 0
    foreach name [read_names $build_dir/eco_cells.txt] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "cell $name of eco_cells.txt is not in the database" }
        set box [$inst getBBox]
        add_nets $inst
        for {set y [expr {[$box yMin] - 2 * $row_height}]} {$y <= [$box yMax] + $row_height} {incr y $row_height} {
            if {![dict exists $rows $y]} continue
            foreach other [dict get $rows $y] {
                set other_box [$other getBBox]
                if {[$other_box xMax] + $halo < [$box xMin] || [$other_box xMin] - $halo > [$box xMax]} continue
                add_nets $other
                incr neighbours
            }
        }
    }
    puts "eco: $neighbours cells beside the new or resized ones"
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: wires of [dict size $rerouted] nets removed"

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

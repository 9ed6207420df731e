# Floorplan and scan targets of a placed level
#
# openroad -exit scripts/check_floorplan.tcl with LEVEL set and either
# FLOORPLAN_DB (utilization) or PLACED_DB (the rest) naming a database. Every miss is
# printed as FAIL and the script exits with an error.

source flow/common.tcl

set failures 0
proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr failures
    }
}

proc um {value} { return [ord::dbu_to_microns $value] }

# Utilization as the plan defines it. Taps, fill and decap are left out,
# which matters only once they are placed.
proc utilization {block} {
    global macro_halo
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cell_area 0.0
    set macro_blocked 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set width [um [$master getWidth]]
        set height [um [$master getHeight]]
        if {[$master isBlock]} {
            # back to back in a row flush with the north edge, so a halo on the
            # pin side and below only
            set macro_blocked [expr {$macro_blocked + ($width + $macro_halo) * ($height + $macro_halo)}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(DECAP|FILLER)} [$master getName]]} {
            set cell_area [expr {$cell_area + $width * $height}]
        }
    }
    return [expr {$cell_area / ($core_area - $macro_blocked)}]
}

# utilization on the floorplan
if {[info exists ::env(FLOORPLAN_DB)]} {
    read_db $::env(FLOORPLAN_DB)
    set block [ord::get_db_block]
    if {$level eq "vbc_slice"} {
        set utilization_now [utilization $block]
        verdict [expr {abs($utilization_now - $utilization) <= 0.01}] \
            [format "utilization %.3f against %.2f (cells over core less macros with halos)" $utilization_now $utilization]
    }

    if {$failures} { error "$failures floorplan target(s) missed" }
    puts "floorplan targets met"
    exit
}

# the rest on the placed database
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# routing layers of the flow against the level's limit
set top_layer [dict get {vbc_slice M6 vbc_top M7} $level]
verdict [expr {[lindex [split $signal_layers -] end] eq $top_layer}] "signal layers $signal_layers end at $top_layer"
verdict [expr {[lindex [split $clock_layers -] end] eq $top_layer}] "clock layers $clock_layers end at $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# pin edges and layers
proc pin_edge {bterm} {
    global die_width die_height
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set edges {}
    if {[um [$box yMin]] <= 0.001} { lappend edges south }
    if {[um [$box yMax]] >= $die_height - 0.001} { lappend edges north }
    if {[um [$box xMin]] <= 0.001} { lappend edges west }
    if {[um [$box xMax]] >= $die_width - 0.001} { lappend edges east }
    return [list $edges [$layer getRoutingLevel]]
}

set edge_rules [dict get {
    vbc_slice {* south}
    vbc_top {pix_* south warp_* north * west}
} $level]
set wrong_edge {}
set too_high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_edge $bterm] edges routing_level
    foreach {pattern edge} $edge_rules {
        if {[string match $pattern $name]} break
    }
    if {$edge ni $edges} { lappend wrong_edge "$name ($edges)" }
    if {$routing_level > $top_level} { lappend too_high $name }
}
verdict [expr {[llength $wrong_edge] == 0}] "pin edges ([llength $wrong_edge] wrong: [lrange $wrong_edge 0 4])"
verdict [expr {[llength $too_high] == 0}] "pins at or below $top_layer ([llength $too_high] above: [lrange $too_high 0 4])"

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $macros]
set core [$block getCoreArea]

switch $level {
    vbc_slice {
        # one row along the north edge: two draw tables, eight list macros,
        # two draw tables, in back-to-back pairs R0 then MY
        set masters [lmap inst $macros { [$inst getMaster] getName }]
        set expected [concat [lrepeat 2 fakeram7_256x32] [lrepeat 8 fakeram7_256x34] [lrepeat 2 fakeram7_256x32]]
        verdict [expr {$masters eq $expected}] "macro row order, west to east: draw tables, list banks, draw tables"
        set orientations [lmap inst $macros { $inst getOrient }]
        verdict [expr {$orientations eq [concat {*}[lrepeat 6 {R0 MY}]]}] "macro pairs back to back ($orientations)"
        set tops [lsort -unique [lmap inst $macros { [$inst getBBox] yMax }]]
        set gap [expr {[um [$core yMax]] - [um [lindex $tops 0]]}]
        verdict [expr {[llength $tops] == 1 && $gap >= 0 && $gap < 0.3}] \
            [format "macro row flush with the north core edge (%.3f um)" $gap]

        # Repair and the tree add cells after the floorplan, so the placed
        # figure is reported beside the floorplan's verdict.
        puts [format "FIGURE utilization %.3f as placed (cells over core less macros with halos)" [utilization $block]]
    }
    vbc_top {
        # two rows of four, north R0 and south MX, plain channels
        set north [lmap inst $macros { expr {[$inst getOrient] eq "R0" && [um [[$inst getBBox] yMin]] > $die_height / 2 ? $inst : [continue]} }]
        set south [lmap inst $macros { expr {[$inst getOrient] eq "MX" && [um [[$inst getBBox] yMax]] < $die_height / 2 ? $inst : [continue]} }]
        verdict [expr {[llength $macros] == 8 && [llength $north] == 4 && [llength $south] == 4}] \
            "slices: four R0 in the north row, four MX in the south row"
        set widest 0.0
        set channels {}
        foreach row [list $north $south] {
            foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
                set west_box [$west getBBox]
                set east_box [$east getBBox]
                set channel [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
                set widest [expr {max($widest, $channel)}]
                lappend channels [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
                    [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
            }
        }
        verdict [expr {$widest <= 10.0}] [format "channels between slices at most 10 um (widest %.2f)" $widest]

        # Channels stay plain, with no cell of any kind once legalized.
        # Global placement may still spread cells over them.
        if {[info exists ::env(LEGALIZED)]} {
            set in_channels {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
                set box [$inst getBBox]
                foreach channel $channels {
                    lassign $channel x0 y0 x1 y1
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        lappend in_channels [$inst getName]
                        break
                    }
                }
            }
            verdict [expr {[llength $channels] == 6 && [llength $in_channels] == 0}] \
                "no standard cell in the [llength $channels] channels between slices ([llength $in_channels] inside: [lrange $in_channels 0 3])"
        }
        set ratio [expr {$die_width / $die_height}]
        verdict [expr {abs($ratio - 2.0) <= 0.2}] [format "die aspect %.2f : 1" $ratio]
    }
}

# keep-outs: rows stop a halo short of every macro, and once legalized no
# standard cell stands inside one
set halo [ord::microns_to_dbu $macro_halo]
set keep_outs {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
proc inside_keep_out {box} {
    global keep_outs
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
    }
    return 0
}
set rows_inside 0
foreach row [$block getRows] {
    if {[inside_keep_out [$row getBBox]]} { incr rows_inside }
}
verdict [expr {$rows_inside == 0}] "rows stop $macro_halo um short of every macro ($rows_inside rows inside)"
if {[info exists ::env(LEGALIZED)]} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[inside_keep_out [$inst getBBox]]} { incr intruders }
    }
    verdict [expr {$intruders == 0}] "no standard cell within $macro_halo um of a macro ($intruders inside)"
}

# scan: every flop outside the TAP is a scan flop, and the TAP's are not
set plain {}
set scanned_tap {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # the tck registers: the TAP's own units and every flop on trst_n
    set in_tap [expr {[string match u_test_ctrl.u_tap_* [$inst getName]] || [string match DFFASRHQN* $master]}]
    if {[string match DFF* $master] && !$in_tap} { lappend plain [$inst getName] }
    if {[string match SDF* $master] && $in_tap} { lappend scanned_tap [$inst getName] }
}
verdict [expr {[llength $scanned_tap] == 0}] "TAP registers unscanned ([llength $scanned_tap] scanned)"
verdict [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] plain: [lrange $plain 0 3])"

if {$failures} {
    error "$failures floorplan target(s) missed"
}
puts "floorplan targets met"

# Timing-driven global placement

source flow/common.tcl
read_views $build_dir/6_pdn.odb

read_constraints func
check_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Strip registers
# The warp port registers go into the north strip, each above its pin, and
# stay fixed. The wire over the north row then runs from the spine register
# straight up to them, and their clock branch (cts.tcl) has a known row. The
# strip's top rows are left to the port buffers that repair places there.
if {[llength $strip_registers]} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set strip_bottom 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}] }
    }
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        expr {[$box yMin] >= $strip_bottom ? [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]] : [continue]}
    }]]
    set rows [lrange $rows 0 end-$strip_buffer_rows]

    # taps already in those rows
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # A register's pin: through at most one gate to a port (an inverter on
    # an output, the reset gate on the credit input).
    proc port_of {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] ni {D QN Q}} continue
            foreach bterm [$net getBTerms] { return $bterm }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [regexp {^(SDF|DFF|ICG)} [[$cell getMaster] getName]]} continue
                foreach far [$cell getITerms] {
                    if {[$far getNet] eq "NULL" || [$far getSigType] ne "SIGNAL"} continue
                    foreach bterm [[$far getNet] getBTerms] { return $bterm }
                }
            }
        }
        return ""
    }

    set registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![llength [lmap pattern $strip_registers {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set bterm [port_of $inst]
        if {$bterm eq ""} { error "strip register $name reaches no port" }
        set pin [$bterm getBBox]
        lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
    }
    if {![llength $registers]} { error "no strip register matches $strip_registers" }

    set cursors [lmap row $rows { lindex $row 1 }]
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry pin_x inst
        set width [[$inst getMaster] getWidth]
        set target [expr {$pin_x - $width / 2}]
        set best {}
        foreach row $rows cursor $cursors index [lsearch -all $rows *] {
            lassign $row y x_min x_max
            set x [expr {$x_min + (max($cursor, $target) - $x_min + $site_width - 1) / $site_width * $site_width}]
            set moved 1
            while {$moved} {
                set moved 0
                foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                    lassign $span from to
                    if {$x < $to && $x + $width > $from} {
                        set x [expr {$x_min + ($to - $x_min + $site_width - 1) / $site_width * $site_width}]
                        set moved 1
                    }
                }
            }
            if {$x + $width > $x_max} continue
            set cost [expr {abs($x - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
        }
        if {$best eq ""} { error "north strip full at [$inst getName]" }
        lassign $best cost index x
        lassign [lindex $rows $index] y x_min x_max orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset cursors $index [expr {$x + $width}]
    }
    puts [format "strip registers: %d placed in %d rows" [llength $registers] [llength $rows]]
}

# The routability mode judges congestion with the global router's layers.
# At the top those are M2 to M8 with M8 closed, so that M7 counts over the
# slices (vbc_top.tcl); with the signal layers alone it took every tile
# over a slice as overflowing (44% of the tiles in top-r16), inflated 0.6%
# of the cell area, and left the crossbar's output multiplexers at the
# spine's middle so dense that the first global route of top-r16 overflowed
# 14,391 times there and needed 45 of its 50 extra iterations. With the
# router's layers 13% of the tiles overflow, mostly at that middle, and the
# global route of the detailed placement overflows 3,497 times against
# 9,018 (trial top-r16q), at the same slack after repair (+10.4 ps).
if {[llength $blocks]} {
    set_routing_layers -signal $global_route_layers -clock $clock_layers
    foreach {layers adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    foreach layer $global_route_closed_layers {
        set_global_routing_layer_adjustment $layer 1.0
    }
}
global_placement -density $place_density -timing_driven -routability_driven

global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/7_global_place.odb

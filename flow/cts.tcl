# Clock tree, with SRAMs and small clock gates hung on its register leaves

source flow/common.tcl
read_views $build_dir/9_detail_place.odb {slow fast}

read_constraints func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# A clock gate with a subtree of its own is clocked some 170 ps ahead of the
# registers, and its enable loses that much. Gates whose enable arrives late
# drive their registers directly instead, upsized to stay within the clock
# slew limit, and are hung on the register tree below. The others keep
# their subtrees, which the tree builder balances against the free registers.
set block [ord::get_db_block]
estimate_parasitics -placement
set direct_gates {}
set subtrees 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [expr {[llength [$gated getITerms]] - 1}]
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$sinks > [lindex $direct_gate_sizes end-1] || $slack > $late_enable_slack} {
        incr subtrees
        continue
    }
    foreach {limit size} $direct_gate_sizes {
        if {$sinks <= $limit} break
    }
    regsub {ICGx\d+_} [[$inst getMaster] getName] ICGx${size}_ master
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend direct_gates $inst
}
puts "clock gates: [llength $direct_gates] drive their registers directly, $subtrees get a subtree"
detailed_placement

# SRAM and small clock-gate clock pins off the tree
# The tree builder clocks such sinks well ahead of the registers: an SRAM
# by 150 ps, and a gate by 170 ps, which the enable paths from the bin-tail
# loop lost against it. They are hung on the register tree's leaves after.
# A hardened block goes the same way: the tree builder put the slices on a
# tree of their own and, balancing it against the registers with the
# slices' insertion delay, chained 4,292 delay buffers into the register
# tree (run top-cts-trial). The slice's Liberty view carries its own
# insertion delay in its arcs, so its clock pin belongs at the registers'
# latency, on a leaf.
set leaf_sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
        lappend leaf_sinks [$inst findITerm clk]
    } elseif {$master in $blocks} {
        lappend leaf_sinks [$inst findITerm $block_clock_pin]
    }
}
foreach inst $direct_gates { lappend leaf_sinks [$inst findITerm CLK] }
set leaf_roots {}
foreach pin $leaf_sinks {
    lappend leaf_roots [[$pin getNet] getName]
    $pin disconnect
}

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# Ungated nets of a clock, reached from the root through clock buffers
# alone: the leaves, which drive register clock pins, and the nets one
# level above them, which drive leaf buffers.
proc ungated_nets {root} {
    set leaves {}
    set parents {}
    set frontier [list $root]
    set feeds [dict create]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                # dummy loads of the tree builder drive nothing
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend frontier $output
                    dict set feeds [$output getName] $net
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves $net
            if {[dict exists $feeds [$net getName]]} { dict set parents [[dict get $feeds [$net getName]] getName] [dict get $feeds [$net getName]] }
        }
    }
    return [list $leaves [dict values $parents]]
}

proc nearest_net {pin nets} {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach net $nets {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    return $best
}

# An SRAM goes onto the nearest leaf. A clock gate goes one level higher,
# because its own delay and load then bring its registers close to the
# leaves, which the port budgets are measured from.
set nets_of [dict create]
foreach pin $leaf_sinks root $leaf_roots {
    if {![dict exists $nets_of $root]} { dict set nets_of $root [ungated_nets [$block findNet $root]] }
    lassign [dict get $nets_of $root] leaves parents
    set macro [[[$pin getInst] getMaster] isBlock]
    set candidates [expr {$macro || ![llength $parents] ? $leaves : $parents}]
    if {![llength $candidates]} { error "clock $root has no ungated leaf for [[$pin getInst] getName]" }
    lassign [nearest_net $pin $candidates] distance net
    $pin connect $net
    if {$macro} {
        puts [format "macro clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] \
            [$net getName] [ord::dbu_to_microns $distance]]
    }
}

detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1 -include_internal_latency

write_db $build_dir/10_cts.odb

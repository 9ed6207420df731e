# Scan chains by placement and clock leaf, lockup latches, scan port buffers

source flow/common.tcl
read_views $build_dir/10_cts.odb

read_constraints func
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$primary_suffix]
set buffer_master [$db findMaster $buffer_cell]

# scan flops by clock domain
set domain_of [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach inst [all_registers -clock $name -cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {![string match SDFH* [[$db_inst getMaster] getName]]} continue
        if {[dict exists $domain_of [$db_inst getName]]} {
            error "scan flop [$db_inst getName] is clocked by two clocks"
        }
        dict set domain_of [$db_inst getName] $name
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $domain_of [$inst getName]]} {
        error "scan flop [$inst getName] has no clock"
    }
    lappend scan_flops $inst
}
puts "scan: [llength $scan_flops] scan flops in [llength [lsort -unique [dict values $domain_of]]] clock domains"

# The second stage keeps its name only where synthesis did not name it after
# the net it drives. Otherwise it is the scan flop whose D the first stage
# drives through a few gates at most: buffers, the inverter that QN needs,
# and the gate of a synchronous reset.
proc next_stage {inst} {
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { return $load }
                if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} continue
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return NULL
}

# A synchronizer's first stage is always followed by its own second stage,
# so that no chain ends on it and its output reaches only the second stage.
set units {}
set paired [dict create]
foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict exists $paired $name]} continue
    if {[regexp {^(.*)first_q(.*)$} $name -> prefix suffix]} {
        set second [$block findInst ${prefix}last_q$suffix]
        if {$second eq "NULL"} { set second [next_stage $inst] }
        if {$second eq "NULL"} { error "synchronizer stage $name has no second stage" }
        dict set paired [$second getName] 1
        lappend units [list $inst $second]
    }
}
foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict exists $paired $name] || [regexp {first_q} $name]} continue
    lappend units [list $inst]
}

proc unit_center {unit} {
    set box [[lindex $unit 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The chains are stitched after the clock tree, and neighbours in a chain
# share a leaf of the tree where they can. Their shift paths then see no
# skew and need no hold buffers.
set leaves [dict create]
foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] [list {*}[unit_center $unit] $unit]
}
set leaf_centers {}
dict for {leaf entries} $leaves {
    set count 0
    set x_sum 0
    set y_sum 0
    foreach entry $entries {
        incr count [llength [lindex $entry 2]]
        incr x_sum [lindex $entry 0]
        incr y_sum [lindex $entry 1]
    }
    set clock [dict get $domain_of [[lindex $entries 0 2 0] getName]]
    lappend leaf_centers [list [expr {$x_sum / [llength $entries]}] [expr {$y_sum / [llength $entries]}] $leaf $count $clock]
}

# Chains take vertical strips of whole leaves with equal flop counts, west
# to east.
set total [llength $scan_flops]
set strips [lrepeat $chain_count {}]
set taken 0
foreach center [lsort -integer -index 0 $leaf_centers] {
    set count [lindex $center 3]
    set chain [expr {min($chain_count - 1, ($taken + $count / 2) * $chain_count / $total)}]
    lset strips $chain [concat [lindex $strips $chain] [list $center]]
    incr taken $count
}

# Within a strip, a chain climbs the west half and comes back down the east
# half in bands, so that both its ends lie at the port edge.
proc serpentine {entries band upward} {
    set keyed {}
    foreach entry $entries {
        set x [lindex $entry 0]
        set row [expr {[lindex $entry 1] / $band}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $entry]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
proc u_order {entries band} {
    set by_x [lsort -integer -index 0 $entries]
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $by_x $half end] $band 0]]
}
set leaf_band [ord::microns_to_dbu 6.0]
set flop_band [ord::microns_to_dbu 1.08]

# Each domain forms one run of a chain, smallest domain first.
set domain_sizes [dict create]
dict for {name clock} $domain_of { dict incr domain_sizes $clock }
set domains [lmap pair [lsort -integer -index 1 [lmap {clock size} $domain_sizes {list $clock $size}]] { lindex $pair 0 }]

set chains {}
foreach strip $strips {
    set order {}
    foreach clock $domains {
        set domain_leaves [lmap center $strip { expr {[lindex $center 4] eq $clock ? $center : [continue]} }]
        if {![llength $domain_leaves]} continue
        set units_in_order {}
        foreach center [u_order $domain_leaves $leaf_band] {
            foreach entry [serpentine [dict get $leaves [lindex $center 2]] $flop_band 1] {
                lappend units_in_order [lindex $entry 2]
            }
        }
        lappend order [list $clock $units_in_order]
    }
    lappend chains $order
}

# new cells go beside the cell they serve and are legalized below
proc place_beside {inst neighbour} {
    set location [$neighbour getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
}
proc place_at_pin {inst bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A DLL latch is transparent while its clock is low, so it holds the
# launching flop's data for half a cycle past the next rising edge.
proc add_lockup {name from_flop} {
    global block lockup_master
    set latch [odb::dbInst_create $block $lockup_master $name]
    [$latch findITerm CLK] connect [[$from_flop findITerm CLK] getNet]
    place_beside $latch $from_flop
    return $latch
}

# Scan inputs and outputs get a buffer at the pin, as every switching port
# has one. The outputs were tied low in the RTL, so the tie is cut off.
proc port_net {bterm} {
    global block
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        if {[llength [$net getITerms]]} { error "scan port [$bterm getName] already feeds logic" }
        return $net
    }
    if {$net ne "NULL"} {
        # The RTL ties the output low. Synthesis may share that constant with
        # other loads, so only a driver other than a tie cell is an error.
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                error "scan port [$bterm getName] is driven by [[$iterm getInst] getName]"
            }
        }
        $bterm disconnect
        if {[llength [$net getBTerms]]} {
            $net rename [[lindex [$net getBTerms] 0] getName]
        } elseif {$loads} {
            $net rename [$bterm getName]_tie
        } else {
            foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $net
        }
    }
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
    return $net
}

set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# scan chains of $level, written by flow/scan_stitch.tcl"
puts $chain_file "# element: position, instance as named in the database (brackets escaped), cell, clock, and whether it inverts the shifted data"
set lengths {}
set lockups 0
foreach order $chains index [lsearch -all $chains *] {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set scan_out [$block findBTerm scan_out\[$index\]]
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    [$in_buffer findITerm A] connect [port_net $scan_in]
    place_at_pin $in_buffer $scan_in
    set feed [odb::dbNet_create $block scan_chain_${index}_in]
    [$in_buffer findITerm Y] connect $feed

    set elements {}
    set previous ""
    set flops 0
    foreach run $order {
        lassign $run clock units
        if {$previous ne ""} {
            set latch [add_lockup scan_lockup_${index}_$clock $previous]
            [$latch findITerm D] connect $feed
            set feed [odb::dbNet_create $block scan_chain_${index}_lockup_$clock]
            [$latch findITerm Q] connect $feed
            lappend elements [list $latch [dict get $domain_of [$previous getName]] keeps]
            incr lockups
        }
        foreach unit $units {
            foreach flop $unit {
                set si [$flop findITerm SI]
                if {[$si getNet] ne $tie_net} { error "scan flop [$flop getName] has SI on [[$si getNet] getName]" }
                $si disconnect
                $si connect $feed
                set feed [[$flop findITerm QN] getNet]
                lappend elements [list $flop $clock inverts]
                set previous $flop
                incr flops
            }
        }
    }

    # The output lockup latch stays beside the last flop, on its clock leaf.
    # Only shift mode times scan_out, so the wire to the port is no concern.
    set latch [add_lockup scan_lockup_${index}_out $previous]
    [$latch findITerm D] connect $feed
    set feed [odb::dbNet_create $block scan_chain_${index}_out]
    [$latch findITerm Q] connect $feed
    lappend elements [list $latch [dict get $domain_of [$previous getName]] keeps]
    incr lockups
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $feed
    [$out_buffer findITerm Y] connect [port_net $scan_out]
    place_at_pin $out_buffer $scan_out

    set inversions [llength [lsearch -all -index 2 $elements inverts]]
    puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] length $flops lockups [expr {[llength $elements] - $flops}] inversions $inversions"
    foreach element $elements position [lsearch -all $elements *] {
        lassign $element inst clock inverts
        puts $chain_file [format "  %d %s %s %s %s" [expr {$position + 1}] [$inst getName] [[$inst getMaster] getName] $clock $inverts]
    }
    puts $chain_file "end"
    lappend lengths $flops
}
close $chain_file

# the temporary tie of every SI goes once the chains exist
if {[llength [$tie_net getITerms]] != 1} {
    error "scan_tie_low still feeds [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
set tie [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net
odb::dbInst_destroy $tie

set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {max(abs([tcl::mathfunc::max {*}$lengths] - $mean), abs([tcl::mathfunc::min {*}$lengths] - $mean)) / $mean}]
puts [format "scan: chains %s, %d lockup latches, worst %.2f%% from the mean" [join $lengths " "] $lockups [expr {100 * $spread}]]
if {$spread > 0.05} { error "scan chains differ by more than 5% from their mean" }

global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/11_scan.odb

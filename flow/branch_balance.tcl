# Balance of the clock branches of our own against the tree builder's tree

source flow/blocks.tcl

proc clock_driver_name {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

proc mean_arrival {pins {offset 0.0}} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins] + $offset}]
}

# Clock pins by group: the slices, each branch of own_branches by the name
# of the buffer that drives it, and the tree's registers.
proc branch_groups {} {
    global own_branches block_clock_pin
    set block [ord::get_db_block]
    set groups [dict create tree {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict lappend groups block [get_pins [$inst getName]/$block_clock_pin]
            continue
        }
        if {![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL"} continue
        set driver [clock_driver_name $clk]
        set group tree
        foreach {branch patterns leaf_size} $own_branches {
            if {[string match ${branch}_clkbuf_* $driver] || [string match ${branch}_gate_clkbuf_* $driver]} { set group $branch }
        }
        dict lappend groups $group [get_pins [$inst getName]/CLK]
    }
    return $groups
}

# Whole delay buffers each branch is early by against the tree's registers,
# negative where it is late; the slices count their insertion.
proc branch_delays {groups} {
    set tree [mean_arrival [dict get $groups tree]]
    set delays [dict create]
    dict for {group pins} $groups {
        if {$group eq "tree"} continue
        set offset [expr {$group eq "block" ? [block_insertion] : 0.0}]
        set own [mean_arrival $pins $offset]
        set count [expr {abs($tree - $own) <= 12.0 ? 0 : int(round(($tree - $own) / 23.0))}]
        dict set delays $group $count
        puts [format "branch balance: %s at %.1f ps against the tree's registers at %.1f ps, %+d delay buffers" $group $own $tree $count]
    }
    return $delays
}

# The root of a branch: its level-0 buffer, whose input takes the delays.
proc branch_root {group} {
    set names [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match ${group}_clkbuf_0_* [$inst getName]] ? [$inst getName] : [continue]}
    }]
    if {![llength $names]} { error "branch $group has no root buffer" }
    return [[ord::get_db_block] findInst [lindex [lsort $names] 0]]
}

# Adds delay buffers ahead of each branch's root, or takes back the last
# ones added by an earlier stage where the branch is late. The resizer's
# insert_buffer crashed here in the detailed placer (run top-r8), so the
# edits are made in the database.
proc add_branch_delays {delays stage} {
    global clock_root_buffer
    set block [ord::get_db_block]
    dict for {group count} $delays {
        set root [branch_root $group]
        for {set index 0} {$index < $count} {incr index} {
            set input [[$root findITerm A] getNet]
            set name ${group}_${stage}_delay_$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
            $buffer setLocation {*}[$root getLocation]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$root findITerm A] disconnect
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            [$root findITerm A] connect $output
        }
        for {set index 0} {$index < -$count} {incr index} {
            set input_net [[$root findITerm A] getNet]
            set driver [lindex [lmap iterm [$input_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
            if {$driver eq "" || ![regexp "^${group}_((route|eco)_)?delay_" [$driver getName]]} {
                puts "branch balance: $group has no more delay buffers to take back"
                break
            }
            set input [[$driver findITerm A] getNet]
            [$root findITerm A] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $input_net
            [$root findITerm A] connect $input
        }
    }
    global_connect
}

# Leaves of each branch of own_branches: its buffers that clock registers
# directly, without the gates' own trees and the inner buffers that the
# gates hang on.
proc branch_leaves {branch} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match ${branch}_clkbuf_* $name] || [string match *_pad* $name]} continue
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# Pad buffers each leaf needs to meet the latest leaf of its branch, from
# the delay that the tree stage's own pads show on these parasitics.
proc leaf_pads {} {
    global own_branches
    set pads [dict create]
    foreach {branch patterns leaf_size} $own_branches {
        set delays {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match ${branch}_clkbuf_*_pad* [$inst getName]]} continue
            lappend delays [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
        }
        set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 20.0}]
        set leaves [branch_leaves $branch]
        set arrivals [lmap leaf $leaves { get_property [get_pins [$leaf getName]/Y] arrival_max_rise }]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set added 0
        foreach leaf $leaves arrival $arrivals {
            set count [expr {int(round(($latest - $arrival) / $step))}]
            if {$count > 0} {
                dict set pads [$leaf getName] $count
                incr added $count
            }
        }
        # The branch's clock gates hang on inner nets, so they take the
        # leaves' mean shift as pads of their own.
        set gate_count [expr {int(round($added / double([llength $leaves])))}]
        set gates 0
        if {$gate_count > 0} {
            foreach inst [[ord::get_db_block] getInsts] {
                if {![string match ICG* [[$inst getMaster] getName]]} continue
                set clk [$inst findITerm CLK]
                if {[$clk getNet] eq "NULL" || ![string match ${branch}_clkbuf_* [clock_driver_name $clk]]} continue
                dict set pads [$inst getName] $gate_count
                incr gates
            }
        }
        puts [format "leaf balance: %s %d leaves from %.1f to %.1f ps, pad step %.1f ps, %d pads, %d on each of %d gates" $branch \
            [llength $leaves] [tcl::mathfunc::min {*}$arrivals] $latest $step $added $gate_count $gates]
    }
    return $pads
}

proc add_leaf_pads {pads stage} {
    global clock_buffers
    set block [ord::get_db_block]
    dict for {name count} $pads {
        set leaf [$block findInst $name]
        if {$leaf eq "NULL"} { error "leaf balance: no leaf $name" }
        set pin [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
        for {set index 0} {$index < $count} {incr index} {
            set input [[$leaf findITerm $pin] getNet]
            set pad_name ${name}_${stage}_pad$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] $pad_name]
            $buffer setLocation {*}[$leaf getLocation]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${pad_name}_out]
            $output setSigType CLOCK
            [$leaf findITerm $pin] disconnect
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            [$leaf findITerm $pin] connect $output
        }
    }
    global_connect
}

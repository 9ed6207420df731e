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

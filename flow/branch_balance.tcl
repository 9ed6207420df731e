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

proc branch_offset {group} {
    global branch_offsets
    if {[info exists branch_offsets] && [dict exists $branch_offsets $group]} { return [dict get $branch_offsets $group] }
    return 0.0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Delay buffers ahead of the tree builder's root buffer, which the tree
# stage's block branch and earlier balances put there.
set tree_delay_pattern {^(block|tree_(cts|route|eco))_delay_}

# The tree builder's root buffer: on the branch point, at the end of a
# chain of delay buffers, beside the roots of the slices' and own branches.
proc tree_root {} {
    global tree_delay_pattern
    set net [[[branch_root block] findITerm A] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {_delay_} [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        while {[regexp $tree_delay_pattern [$inst getName]]} {
            set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
        }
        if {[string match clkbuf_0_* [$inst getName]]} { return $inst }
    }
    error "no tree builder's root buffer on the branch point [$net getName]"
}

# Delay buffers that a group can give back: those ahead of its root.
proc group_delays {group} {
    set root [expr {$group eq "tree" ? [tree_root] : [branch_root $group]}]
    set pattern [expr {$group eq "tree" ? $::tree_delay_pattern : "^${group}_((cts|route|eco)_)?delay_"}]
    set count 0
    set net [[$root findITerm A] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp $pattern [$driver getName]]} break
        incr count
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

# Whole delay buffers that each group, the tree's registers among them,
# gets ahead of its root, negative where it gives some back. Every group is
# brought to one reference, plus its offset in branch_offsets, and the
# reference is the earliest that the latest group can reach by giving back
# its own delay buffers. The slices count their insertion. Measured against
# the tree's registers alone, every branch came 6 or 7 delay buffers late
# once the pixel skids had left the tree (top-r11), and against the latest
# group, the crossbar's branch, which the router slows most, the whole
# clock grew by three (top-r12).
proc branch_delays {groups} {
    set means [dict create]
    set spare [dict create]
    set reference -1e9
    dict for {group pins} $groups {
        set offset [expr {$group eq "block" ? [block_insertion] : 0.0}]
        set own [mean_arrival $pins $offset]
        set removable [group_delays $group]
        dict set means $group $own
        dict set spare $group $removable
        set reference [expr {max($reference, $own - 23.0 * $removable - [branch_offset $group])}]
    }
    set delays [dict create]
    dict for {group own} $means {
        set target [expr {$reference + [branch_offset $group]}]
        set count [expr {abs($target - $own) <= 12.0 ? 0 : int(round(($target - $own) / 23.0))}]
        set count [expr {max($count, -[dict get $spare $group])}]
        dict set delays $group $count
        puts [format "branch balance: %s at %.1f ps against its target %.1f ps, %+d delay buffers (%d to give back)" \
            $group $own $target $count [dict get $spare $group]]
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
# ones added by an earlier stage where the branch is late; the tree's
# registers likewise ahead of the tree builder's root buffer. The resizer's
# insert_buffer crashed here in the detailed placer (run top-r8), so the
# edits are made in the database.
proc add_branch_delays {delays stage} {
    global clock_root_buffer
    set block [ord::get_db_block]
    dict for {group count} $delays {
        set root [expr {$group eq "tree" ? [tree_root] : [branch_root $group]}]
        set pattern [expr {$group eq "tree" ? $::tree_delay_pattern : "^${group}_((cts|route|eco)_)?delay_"}]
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
            if {$driver eq "" || ![regexp $pattern [$driver getName]]} {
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

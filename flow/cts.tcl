# Clock tree, with SRAMs and small clock gates hung on its register leaves

source flow/common.tcl
source flow/blocks.tcl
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
set leaf_sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    lappend leaf_sinks [$inst findITerm clk]
}

# Hardened blocks off the tree
# Given the slices as macros, the tree builder balanced their tree against
# the registers' and chained 4,292 delay buffers into the register tree
# (run top-cts-trial). They get a branch of their own after the tree.
set block_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set pin [$inst findITerm $block_clock_pin]
    lappend block_pins $pin
    set block_root [[$pin getNet] getName]
    $pin disconnect
}
# Registers with a branch of their own, off the tree
# Hung at the ends of the spine's tree, the warp port registers in the north
# strip arrived 116 ps after the mean of the port registers (run top-eco-2),
# and the crossbar's allocator loop lost 122 ps to the skew between two of
# the tree builder's branches (run top-r5). Each group in own_branches gets
# a branch of its own after the tree. A gated register goes with its clock
# gate, which leaves the tree too: on the tree, the crossbar's gated entries
# arrived 150 ps after its own branch at global route (run top-r7).
set branch_pins [dict create]
set branch_gates [dict create]
foreach {branch patterns leaf_size} $own_branches {
    set pins {}
    set gates [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
        }
        if {$gate eq ""} {
            lappend pins $pin
        } else {
            dict set gates [$gate getName] $gate
        }
    }
    if {![llength $pins]} { error "$branch branch: no register clock pin matches $patterns" }
    foreach pin $pins { $pin disconnect }
    set gates [dict values $gates]
    foreach gate $gates { [$gate findITerm CLK] disconnect }
    set direct_gates [lmap inst $direct_gates { expr {$inst in $gates ? [continue] : $inst} }]
    dict set branch_pins $branch $pins
    dict set branch_gates $branch $gates
    puts "$branch branch: [llength $pins] registers and [llength $gates] clock gates off the tree"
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

# A clock gate goes one level above the leaves, because its own delay and
# load then bring its registers close to the leaves, which the port budgets
# are measured from. An SRAM goes there too, through a buffer of its own at
# its pin: hung on a leaf, its pin and the wire to the macro's edge slowed
# that leaf's registers to 72.9 ps of slew and 50 ps of skew (signoff-slice-4).
set nets_of [dict create]
set macro_buffers 0
foreach pin $leaf_sinks root $leaf_roots {
    if {![dict exists $nets_of $root]} { dict set nets_of $root [ungated_nets [$block findNet $root]] }
    lassign [dict get $nets_of $root] leaves parents
    set candidates [expr {[llength $parents] ? $parents : $leaves}]
    if {![llength $candidates]} { error "clock $root has no ungated leaf for [[$pin getInst] getName]" }
    lassign [nearest_net $pin $candidates] distance net
    if {![[[$pin getInst] getMaster] isBlock]} {
        $pin connect $net
        continue
    }
    set name macro_clkbuf_[incr macro_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] $name]
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    puts [format "macro clock: %s through %s on %s, %.1f um from its driver" [[$pin getInst] getName] \
        $name [$net getName] [ord::dbu_to_microns $distance]]
}
global_connect
detailed_placement

# Block branch
# A slice's view carries its insertion delay in its arcs, so its clock pin
# must lead the top's registers by that much. The slices get a binary tree
# of their own, down to one buffer a pin, which leaves the register tree's
# root chain just ahead of the tree builder's root buffer. The earlier of
# the two is then delayed at that point until they meet. Wires over 80 um
# get repeaters: unbuffered, the hop from the port to the sinks' centre
# took 260 ps and gave 500 ps of slew.
proc clock_buffer {name x y input} {
    global block clock_root_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

proc clock_hop {name input x0 y0 x1 y1 {spacing 80}} {
    set steps [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / [ord::microns_to_dbu $spacing])}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / ($steps + 1)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / ($steps + 1)}]
        set input [clock_buffer ${name}_hop$step $x $y $input]
    }
    return $input
}

proc block_branch {pins input x0 y0 level} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set name block_clkbuf_${level}_[string map {\\ {} [ _ ] _ . _} [[[lindex $pins 0] getInst] getName]]
    set output [clock_buffer $name $x $y [clock_hop $name $input $x0 $y0 $x $y]]
    if {[llength $pins] == 1} {
        [lindex $pins 0] connect $output
        return
    }
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $pins]
    set half [expr {[llength $sorted] / 2}]
    block_branch [lrange $sorted 0 [expr {$half - 1}]] $output $x $y [expr {$level + 1}]
    block_branch [lrange $sorted $half end] $output $x $y [expr {$level + 1}]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# Leaves that span the die
# Where a clock has few registers over a wide area, the tree builder's
# upper levels drive registers directly: at the top, one hclk buffer drove
# 14 registers from x 49 to 199 um, and 29 clock pins took 135.3 ps of slew
# against 60 ps (signoff-top-3, core_addr). A level with a net wider than
# leaf_span_limit um is split into parts no wider than leaf_span_part um,
# each behind a buffer of its own at its centre, reached through repeaters
# every 40 um. Zero leaves the tree as built.
proc pin_span {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_leaf {name pins input x0 y0 part} {
    lassign [pin_span $pins] xl yl xh yh
    if {[llength $pins] == 1 || ($xh - $xl) + ($yh - $yl) <= $part} {
        set x [expr {($xl + $xh) / 2}]
        set y [expr {($yl + $yh) / 2}]
        set output [clock_buffer ${name}_[incr ::leaf_splits] $x $y [clock_hop ${name}_$::leaf_splits $input $x0 $y0 $x $y 40]]
        foreach pin $pins { $pin connect $output }
        return
    }
    set index [expr {$xh - $xl >= $yh - $yl ? 1 : 2}]
    set sorted [lsort -command [list apply {{index a b} {
        expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
    }} $index] $pins]
    set half [expr {[llength $sorted] / 2}]
    split_leaf $name [lrange $sorted 0 [expr {$half - 1}]] $input $x0 $y0 $part
    split_leaf $name [lrange $sorted $half end] $input $x0 $y0 $part
}

set leaf_splits 0
if {$leaf_span_limit > 0} {
    set limit [ord::microns_to_dbu $leaf_span_limit]
    set part [ord::microns_to_dbu $leaf_span_part]
    set split_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend pins $iterm }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $pins] < 2} continue
        lassign [pin_span $pins] xl yl xh yh
        if {($xh - $xl) + ($yh - $yl) <= $limit} continue
        lassign [$driver getLocation] x0 y0
        foreach pin $pins { $pin disconnect }
        split_leaf leafsplit_[incr split_nets] $pins $net $x0 $y0 $part
        puts [format "leaf split: %s drove %d clock pins over %.1f um, now %d buffers" [$net getName] [llength $pins] \
            [ord::dbu_to_microns [expr {($xh - $xl) + ($yh - $yl)}]] $::leaf_splits]
    }
    puts "leaf split: $split_nets nets split, $leaf_splits buffers"
    global_connect
    detailed_placement
}

if {[llength $block_pins]} {
    # The root chain runs from the port through buffers of one load each
    # to the tree builder's root buffer, whose input net is the branch point.
    set branch_net [$block findNet $block_root]
    while 1 {
        set loads [lmap iterm [$branch_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { error "clock root chain: net [$branch_net getName] has [llength $loads] loads" }
        set tree_root [lindex $loads 0]
        set next [[[$tree_root getInst] findITerm Y] getNet]
        if {[llength [$next getITerms]] != 2} break
        set branch_net $next
    }
    puts "block branch: from net [$branch_net getName], ahead of [[$tree_root getInst] getName]"

    lassign [[$tree_root getInst] getLocation] x y
    block_branch $block_pins $branch_net $x $y 0
    global_connect
    detailed_placement

    set insertion [block_insertion]

    set_propagated_clock [all_clocks]
    set register_pins [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]
    set block_sinks [lmap pin $block_pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
    set branch_root [lindex [lmap iterm [$branch_net getITerms] {
        expr {[string match block_clkbuf_0_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }] 0]
    set delays 0
    while 1 {
        estimate_parasitics -placement
        set registers [mean_arrival $register_pins]
        set slices [expr {[mean_arrival $block_sinks] + $insertion}]
        puts [format "block branch: registers %.1f ps, slice registers %.1f ps (insertion %.1f ps), %d delay buffers" \
            $registers $slices $insertion $delays]
        set side [expr {$registers < $slices}]
        if {abs($registers - $slices) <= 12.0 || ($delays > 0 && $side != $last_side)} break
        if {$delays >= 40} { error "block branch: registers and slices still [expr {$registers - $slices}] ps apart" }
        set last_side $side
        set early [expr {$side ? [lindex $tree_root 0] : $branch_root}]
        set input [$early getNet]
        lassign [[$early getInst] getLocation] x y
        $early disconnect
        $early connect [clock_buffer block_delay_$delays $x $y $input]
        incr delays
        global_connect
        detailed_placement
    }
}

# Own branches
# From the same branch point as the slices' branch, straight to the group's
# centre, then a tree that halves the group across its longer side down to
# leaves of at most leaf_size registers. Every leaf lies at the same depth:
# split by count alone, a group of 17 got one level more than a group of 16,
# and the crossbar lost 111 ps between two such ends (run top-r7). A clock
# gate of the group is a sink of the branch, with a tree of its own below
# it, and is then hung higher up by its insertion. A branch starts ahead of
# the tree builder's root buffer, so it comes out early, and is delayed at
# its root until it meets the mean arrival of the other registers, or the
# target that branch_offsets gives it against that mean.
proc branch_depth {count leaf_size} {
    set depth 0
    while {$count > $leaf_size * (1 << $depth)} { incr depth }
    return $depth
}

# Repeaters every 80 um on a branch's own hops, as on the block branch. At
# 40 um the skids' branch, which spans the die, reached its leaves at 738.5
# to 764.3 ps, and at 80 um at 672.0 to 697.9 ps (runs top-e2 and top-e3).
set branch_hop_spacing 80

proc own_branch {branch pins input x0 y0 level depth} {
    global branch_buffers branch_leaves
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        lappend xs $pin_x
        lappend ys $pin_y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $pins]}]
    set name ${branch}_clkbuf_${level}_[incr branch_buffers]
    set output [clock_buffer $name $x $y [clock_hop $name $input $x0 $y0 $x $y $::branch_hop_spacing]]
    if {$level >= $depth || [llength $pins] == 1} {
        foreach pin $pins { $pin connect $output }
        lappend branch_leaves [[ord::get_db_block] findInst $name]
        return
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -command [list apply {{index a b} {
        expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
    }} $index] $pins]
    set half [expr {[llength $sorted] / 2}]
    own_branch $branch [lrange $sorted 0 [expr {$half - 1}]] $output $x $y [expr {$level + 1}] $depth
    own_branch $branch [lrange $sorted $half end] $output $x $y [expr {$level + 1}] $depth
}

# A branch with clock gates splits below a common root into two halves: a
# tree of its ungated registers, and a trunk whose leaves feed the gates.
# The gates used to hang on the branch's own nets at the height that their
# insertion asked for, through repeaters. On top-r14's crossbar the 46
# repeaters then loaded the branch's root net, the gated registers came 25
# to 90 ps after the ungated ones and the ungated ones spread over 73 ps
# at the tree repair, where the worst crossbar path ran between two ungated
# registers clocked 77 ps apart. Each gate is now padded to the latest gate's
# registers, and the two halves are balanced against each other by delay
# buffers ahead of the earlier half's first buffer, on measured arrivals.
proc pad_ahead {pin name count} {
    global block clock_buffers
    lassign [[$pin getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [$pin getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] ${name}_pad$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_pad${index}_out]
        $output setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $pin connect $output
    }
}

# the input pin, on the common root's net, of a half's first buffer
proc half_input {common pattern} {
    foreach iterm [$common getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} { return $iterm }
    }
    error "no buffer $pattern on [$common getName]"
}

foreach {branch patterns leaf_size} $own_branches {
    if {![llength $block_pins]} { error "$branch branch: no branch point without a block branch" }
    set pins [dict get $branch_pins $branch]
    set gates [dict get $branch_gates $branch]
    set branch_buffers 0
    set gated_pins {}
    foreach gate $gates {
        set output [$gate findITerm GCLK]
        set registers [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        foreach pin $registers { $pin disconnect }
        lassign [$output getAvgXY] found x y
        own_branch ${branch}_gate $registers [$output getNet] $x $y 0 [branch_depth [llength $registers] $leaf_size]
        set gate_registers([$gate getName]) $registers
        lappend gated_pins {*}$registers
    }
    set gate_pins [lmap gate $gates { $gate findITerm CLK }]
    lassign [[$tree_root getInst] getLocation] x y
    set branch_leaves {}
    if {![llength $gates]} {
        own_branch $branch $pins $branch_net $x $y 0 [branch_depth [llength $pins] $leaf_size]
    } else {
        set xs {}
        set ys {}
        foreach pin [concat $pins $gate_pins] {
            lassign [$pin getAvgXY] found pin_x pin_y
            lappend xs $pin_x
            lappend ys $pin_y
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name ${branch}_clkbuf_0_[incr branch_buffers]
        set common [clock_buffer $name $cx $cy [clock_hop $name $branch_net $x $y $cx $cy $branch_hop_spacing]]
        own_branch ${branch}_trunk $gate_pins $common $cx $cy 1 [expr {1 + [branch_depth [llength $gate_pins] $leaf_size]}]
        set branch_leaves {}
        own_branch $branch $pins $common $cx $cy 1 [expr {1 + [branch_depth [llength $pins] $leaf_size]}]
    }
    global_connect
    detailed_placement

    # Leaves evened out
    # Equal depth still left the crossbar's leaves 148 ps apart at SS, from
    # unequal wires at the upper levels (run top-r8). Each leaf that comes
    # early gets small delay buffers ahead of it, up to the latest leaf.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals [lmap leaf $branch_leaves { get_property [get_pins [$leaf getName]/Y] arrival_max_rise }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set padding 0
    foreach leaf $branch_leaves arrival $arrivals {
        set count [expr {int(round(($latest - $arrival) / 20.0))}]
        for {set index 0} {$index < $count} {incr index} {
            set input [[$leaf findITerm A] getNet]
            lassign [$leaf getLocation] leaf_x leaf_y
            set name [$leaf getName]_pad$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] $name]
            $buffer setLocation $leaf_x $leaf_y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$leaf findITerm A] disconnect
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            [$leaf findITerm A] connect $output
            incr padding
        }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set arrivals [lmap leaf $branch_leaves { get_property [get_pins [$leaf getName]/Y] arrival_max_rise }]
    puts [format "%s branch: %d leaves, %d padding buffers, leaves now %.1f to %.1f ps" $branch [llength $branch_leaves] $padding \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

    if {[llength $gates]} {
        estimate_parasitics -placement
        set ungated [lmap pin $pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
        set gated [lmap iterm $gated_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        set means [dict create]
        foreach gate $gates {
            set registers [lmap iterm $gate_registers([$gate getName]) { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            dict set means $gate [mean_arrival $registers]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set earliest [tcl::mathfunc::min {*}[dict values $means]]
        set padding 0
        dict for {gate mean} $means {
            set count [expr {int(round(($latest - $mean) / 20.0))}]
            pad_ahead [$gate findITerm CLK] [string map {\\ {} [ _ ] _ . _} [$gate getName]] $count
            incr padding $count
        }
        global_connect
        detailed_placement
        estimate_parasitics -placement
        puts [format "%s branch: gates' registers %.1f to %.1f ps, %d padding buffers ahead of %d gates" $branch \
            $earliest $latest $padding [llength $gates]]
        set split_delays 0
        set half_pin(gated) [half_input $common "${branch}_trunk_clkbuf_1_*"]
        set half_pin(ungated) [half_input $common "${branch}_clkbuf_1_*"]
        while 1 {
            set ungated_mean [mean_arrival $ungated]
            set gated_mean [mean_arrival $gated]
            puts [format "%s branch: ungated registers %.1f ps, gated registers %.1f ps, %d delay buffers between the halves" \
                $branch $ungated_mean $gated_mean $split_delays]
            if {abs($gated_mean - $ungated_mean) <= 12.0} break
            if {$split_delays >= 12} { error "$branch branch: halves still [expr {$gated_mean - $ungated_mean}] ps apart" }
            set half [expr {$gated_mean < $ungated_mean ? "gated" : "ungated"}]
            set pin $half_pin($half)
            lassign [[$pin getInst] getLocation] px py
            $pin disconnect
            set name ${branch}_split_delay_$split_delays
            $pin connect [clock_buffer $name $px $py $common]
            set half_pin($half) [[$block findInst $name] findITerm A]
            incr split_delays
            global_connect
            detailed_placement
            estimate_parasitics -placement
        }
    }
    set sinks [lmap pin [concat $pins $gated_pins] { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
    set own_names [dict create]
    foreach sink $sinks { dict set own_names [get_full_name $sink] 1 }
    set other_sinks [lmap sink [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        expr {[dict exists $own_names [get_full_name $sink]] ? [continue] : $sink}
    }]
    set root [lindex [lmap iterm [$branch_net getITerms] {
        expr {[string match ${branch}_clkbuf_0_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }] 0]
    set offset [expr {[dict exists $branch_offsets $branch] ? [dict get $branch_offsets $branch] : 0.0}]
    set delays 0
    while 1 {
        estimate_parasitics -placement
        set own [mean_arrival $sinks]
        set others [mean_arrival $other_sinks]
        puts [format "%s branch: registers %.1f ps, its registers %.1f ps (target %+.1f ps), %d delay buffers" \
            $branch $others $own $offset $delays]
        if {$own >= $others + $offset - 12.0} break
        if {$delays >= 40} { error "$branch branch: still [expr {$others - $own}] ps early" }
        set input [$root getNet]
        lassign [[$root getInst] getLocation] x y
        $root disconnect
        $root connect [clock_buffer ${branch}_delay_$delays $x $y $input]
        incr delays
        global_connect
        detailed_placement
    }
}

detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1 -include_internal_latency

write_db $build_dir/10_cts.odb

# Scan chains of a level, traced in its final netlist
#
#   LEVEL=vbc_slice openroad -no_init -exit scripts/check_chains.tcl
#
# NETLIST (a netlist or a database), DESIGN (its module) and CHAIN_LIST name
# other inputs. The chain list is the one that flow/scan_stitch.tcl writes.

source flow/common.tcl

set design $level
if {[info exists ::env(DESIGN)]} { set design $::env(DESIGN) }
set netlist build/$level/final.v
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
set chain_list build/$level/scan_chains.txt
if {[info exists ::env(CHAIN_LIST)]} { set chain_list $::env(CHAIN_LIST) }
set chains {0 1 2 3}
set tolerance 0.05

if {![file readable $netlist]} { error "$netlist is missing" }

# netlist with every threshold flavour of the kit
if {[file extension $netlist] eq ".odb"} {
    read_db $netlist
} else {
    read_lef $tech_lef
    foreach suffix {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef }
    foreach file $macro_lefs { read_lef $file }
    read_verilog $netlist
    link_design $design
}
set block [ord::get_db_block]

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

# cell roles on a chain
proc role {master} {
    set name [$master getName]
    if {[$master isBlock]} { return block }
    if {[string match SDF* $name]} { return flop }
    if {[regexp {^DLL|^DHL} $name]} { return latch }
    if {[regexp {^(DFF|ASYNC|ICG)} $name]} { return other }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    if {$inputs == 1 && $outputs == 1} { return buffer }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The chain elements that a net reaches through buffers and inverters: scan
# inputs of flops, lockup latch inputs, scan inputs of blocks and scan
# outputs. Functional loads are passed over.
proc next_stops {net} {
    set stops {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [role [$inst getMaster]] {
                flop { if {$pin eq "SI"} { lappend stops [list flop [$inst getName] $inst] } }
                latch { if {$pin eq "D"} { lappend stops [list latch [$inst getName] $inst] } }
                block { if {[string match scan_in* $pin]} { lappend stops [list block [$inst getName]/$pin] } }
                buffer { lappend pending [output_net $inst] }
            }
        }
    }
    return $stops
}

# Follows one chain from a net to the port or block pin where it ends.
# Returns the ordered flops and latches, the end and a fault, if any.
proc trace {net} {
    set elements {}
    while 1 {
        if {$net eq "NULL"} { return [list $elements {} "meets an unconnected pin"] }
        set stops [next_stops $net]
        if {[llength $stops] == 0} { return [list $elements {} "ends at net [$net getName]"] }
        if {[llength $stops] > 1} {
            return [list $elements {} "forks at net [$net getName] to [lmap stop [lrange $stops 0 3] { lrange $stop 0 1 }]"]
        }
        lassign [lindex $stops 0] kind name inst
        if {$kind in {port block}} { return [list $elements $name {}] }
        if {[dict exists $::on_chain $name]} { return [list $elements {} "meets $name a second time"] }
        dict set ::on_chain $name 1
        lappend elements [list $kind $name]
        set net [output_net $inst]
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# the level's own chains
set on_chain {}
set traced {}
foreach chain $chains {
    lassign [trace [port_net "scan_in\[$chain\]"]] elements end fault
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set latches [llength [lsearch -all -index 0 $elements latch]]
    dict set traced $chain [dict create elements $elements flops $flops latches $latches]
    set ok [expr {$fault eq "" && $end eq "scan_out\[$chain\]"}]
    if {$fault eq "" && !$ok} { set fault "ends at $end" }
    verdict $ok "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $flops flops, $latches lockup latches[expr {$fault ne "" ? ", $fault" : ""}]"
}

# every scan flop on a chain
set off_chain {}
foreach inst [$block getInsts] {
    if {[role [$inst getMaster]] eq "flop" && ![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
}
verdict [expr {[llength $off_chain] == 0}] "every scan flop on a chain ([llength $off_chain] off: [lrange $off_chain 0 3])"

# balance against the level's mean
set lengths [lmap chain $chains { dict get $traced $chain flops }]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1.0}]
verdict [expr {$mean > 0 && $spread <= $tolerance}] \
    [format "chain balance: lengths %s, mean %.1f, widest %.2f%% from the mean against %.0f%%" \
        [join $lengths {, }] $mean [expr {100 * $spread}] [expr {100 * $tolerance}]]

# the output lockup latch of every slice chain
if {$level eq "vbc_slice"} {
    set unlatched [lmap chain $chains {
        expr {[lindex [dict get $traced $chain elements] end 0] eq "latch" ? [continue] : $chain}
    }]
    verdict [expr {[llength $unlatched] == 0}] "every chain ends in a lockup latch ([llength $unlatched] do not: $unlatched)"
}

# The top passes chains 4s + 4 to 4s + 7 to and from slice s, with no
# flop between port and slice pin.
if {$level eq "vbc_top"} {
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "vbc_slice" && [regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            dict set slices $index $inst
        }
    }
    set wrong {}
    foreach slice [lsort -integer [dict keys $slices]] {
        set inst [dict get $slices $slice]
        foreach local $chains {
            set chain [expr {4 * $slice + 4 + $local}]
            lassign [trace [port_net "scan_in\[$chain\]"]] elements end fault
            if {$end ne "[$inst getName]/scan_in\[$local\]" || [llength $elements]} {
                lappend wrong "scan_in\[$chain\] ($end$fault)"
            }
            lassign [trace [[$inst findITerm "scan_out\[$local\]"] getNet]] elements end fault
            if {$end ne "scan_out\[$chain\]" || [lsearch -index 0 $elements flop] >= 0} {
                lappend wrong "slice $slice scan_out\[$local\] ($end$fault)"
            }
        }
    }
    verdict [expr {[dict size $slices] == 8 && [llength $wrong] == 0}] \
        "chains 4 to 35 pass straight to and from [dict size $slices] slices ([llength $wrong] wrong: [lrange $wrong 0 3])"
}

# the flow's chain list
set listed {}
set chain ""
set line_number 0
set unparsed {}
if {![file readable $chain_list]} {
    verdict 0 "$chain_list is missing"
    error "$failures scan chain check(s) failed"
}
set file [open $chain_list]
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {$chain eq "" && [regexp {^chain (\d+) (\S+) (\S+) length (\d+) lockups (\d+) inversions (\d+)$} $line -> chain scan_in scan_out flops latches inversions]} {
        dict set listed $chain [dict create ports [list $scan_in $scan_out] flops $flops latches $latches inversions $inversions members {}]
    } elseif {$chain ne "" && [regexp {^  (\d+) (\S+) (\S+) (\S+) (inverts|keeps)$} $line -> position member master clock inverts]} {
        dict with listed $chain { lappend members [list $position $member $inverts] }
    } elseif {$chain ne "" && $line eq "end"} {
        set chain ""
    } else {
        lappend unparsed $line_number
    }
}
close $file
if {$chain ne ""} { lappend unparsed end }
verdict [expr {[llength $unparsed] == 0}] "$chain_list read ([llength $unparsed] lines unread: [lrange $unparsed 0 4])"

set disagree {}
foreach chain $chains {
    if {![dict exists $listed $chain]} {
        lappend disagree "chain $chain not listed"
        continue
    }
    set entry [dict get $listed $chain]
    set found [dict get $traced $chain]
    set members [dict get $entry members]
    if {[dict get $entry ports] ne [list "scan_in\[$chain\]" "scan_out\[$chain\]"]} {
        lappend disagree "chain $chain listed on [dict get $entry ports]"
    }
    if {[dict get $entry flops] != [dict get $found flops] || [dict get $entry latches] != [dict get $found latches]} {
        lappend disagree "chain $chain listed with [dict get $entry flops] flops and [dict get $entry latches] latches"
    }
    if {[dict get $entry inversions] != [llength [lsearch -all -index 2 $members inverts]]
        || [dict get $entry inversions] != [dict get $found flops]} {
        lappend disagree "chain $chain listed with [dict get $entry inversions] inversions"
    }
    set positions [lmap member $members { lindex $member 0 }]
    if {$positions ne [lmap member $members position [lsearch -all $members *] { expr {$position + 1} }]} {
        lappend disagree "chain $chain positions out of sequence"
    }
    set names [lmap member $members { lindex $member 1 }]
    set traced_names [lmap element [dict get $found elements] { lindex $element 1 }]
    if {$names ne $traced_names} {
        set position 0
        while {$position < [llength $names] && [lindex $names $position] eq [lindex $traced_names $position]} { incr position }
        lappend disagree "chain $chain order differs at position [expr {$position + 1}] ([lindex $names $position] listed, [lindex $traced_names $position] traced)"
    }
}
foreach chain [dict keys $listed] {
    if {$chain ni $chains} { lappend disagree "chain $chain listed but not the level's" }
}
verdict [expr {[llength $disagree] == 0}] "chain list agrees with the netlist ([join [lrange $disagree 0 3] {; }])"

if {$failures} { error "$failures scan chain check(s) failed" }
puts "scan chains of $design met"

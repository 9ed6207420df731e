# Parasitics and misses of the ECO's repair and route steps

# The kit has one extraction rule set, so both corners read the same SPEF.
# The SDC measures the tree from these parasitics, and its set_load is timed
# only once the SPEF is read again.
# Placement estimates are made first, so that the repairs below estimate each
# net that they change; every other net keeps its extracted parasitics. With
# the SPEF alone, the resizer took changed nets as wire-load models.
#
# A net whose pins changed after the extraction keeps its old network in the
# SPEF, in which a new pin has no node, so the timer takes that pin as joined
# to the driver by no wire; the placement estimate gives a clock net no wire
# at all. On top-r16 the ECO's branch balance put three delay buffers ahead
# of the slices' branch root: the new first buffer's input got 0 ps of wire
# at FF where the root's input had had 28.7 ps, so the repairs saw the
# slices' clock 27 ps early, and after the route the 146 hold misses at FF
# (slice inputs and pixel skids, down to -20.2 ps) had all read at least
# 5.6 ps of slack in that view. A delay buffer stands where the root stood,
# so on each net named here whose extracted network has one pin that the
# database has lost and one that it has gained, the new pin takes the old
# one's node; any other change leaves the net out, to be estimated.
proc read_parasitics {{changed_nets {}}} {
    global spef build_dir
    estimate_parasitics -placement
    set file $spef
    if {[llength $changed_nets]} {
        set file [file join $build_dir eco_current.spef]
        spef_moved_pins $spef $file $changed_nets
    }
    foreach corner {slow fast} { read_spef -corner $corner $file }
}

proc spef_name {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

# A copy of a SPEF in which the given nets' networks follow the database
proc spef_moved_pins {source target nets} {
    set block [ord::get_db_block]
    set wanted [dict create]
    foreach net $nets { dict set wanted $net 1 }
    set input [open $source]
    set header {}
    set names [dict create]
    set ids [dict create]
    set in_map 0
    while {[gets $input line] >= 0} {
        if {[string match {[*]D_NET *} $line]} break
        append header $line "\n"
        if {$line eq "*NAME_MAP"} { set in_map 1; continue }
        if {$in_map && [regexp {^[*]([0-9]+) (.+)$} $line -> id name]} {
            set name [spef_name $name]
            dict set names $id $name
            if {[dict exists $wanted $name]} { dict set ids $id $name; dict unset wanted $name }
        } elseif {[string match {[*]*} $line]} {
            set in_map 0
        }
    }
    if {![string match {[*]D_NET *} $line]} { error "spef_moved_pins: no net in $source" }
    set rest "\n$line\n[read $input]\n"
    close $input
    set edits {}
    dict for {id name} $ids {
        set start [string first "\n*D_NET *$id " $rest]
        if {$start < 0} { error "spef_moved_pins: net $name is named in $source but has no network" }
        set end [string first "\n*END\n" $rest $start]
        if {$end < 0} { error "spef_moved_pins: net $name has no *END in $source" }
        set end [expr {$end + 5}]
        set text [string range $rest $start $end]
        set net [$block findNet $name]
        set replacement ""
        if {$net ne "NULL"} {
            set extracted [dict create]
            foreach {- token} [regexp -all -inline -line {^[*]I (\S+) } $text] {
                if {![regexp {^(.+):([^:]+)$} $token -> inst pin]} { error "spef_moved_pins: pin $token of $name" }
                if {[regexp {^[*]([0-9]+)$} $inst -> inst_id]} { set inst [dict get $names $inst_id] }
                dict set extracted "[spef_name $inst]/$pin" $token
            }
            set present [dict create]
            foreach iterm [$net getITerms] { dict set present "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1 }
            set lost [lmap pin [dict keys $extracted] { expr {[dict exists $present $pin] ? [continue] : $pin} }]
            set gained [lmap pin [dict keys $present] { expr {[dict exists $extracted $pin] ? [continue] : $pin} }]
            if {[llength $lost] == 1 && [llength $gained] == 1} {
                set old [dict get $extracted [lindex $lost 0]]
                set new [string map {/ : [ \\[ ] \\]} [lindex $gained 0]]
                set replacement [string map [list "$old " "$new " "$old\n" "$new\n"] $text]
                puts "eco: $name takes [lindex $gained 0] at the node of [lindex $lost 0] in the SPEF"
            } elseif {[llength $lost] || [llength $gained]} {
                puts "eco: $name left out of the SPEF and estimated ([llength $lost] pins lost, [llength $gained] gained)"
            } else {
                set replacement $text
            }
        }
        lappend edits [list $start $end $replacement]
    }
    set output [open $target w]
    puts -nonewline $output $header
    set from 1
    foreach edit [lsort -integer -index 0 $edits] {
        lassign $edit start end replacement
        puts -nonewline $output [string range $rest $from [expr {$start - 1}]]
        puts -nonewline $output $replacement
        set from [expr {$end + 1}]
    }
    puts -nonewline $output [string range $rest $from end]
    close $output
    if {[dict size $wanted]} { puts "eco: [dict size $wanted] changed nets not in the SPEF, estimated" }
}

# Extraction of the routed ECO. The extracted network is taken out of the
# database once written, since the timer reads it from the SPEF.
proc load_parasitics {} {
    global rcx_rules spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach net [[ord::get_db_block] getNets] { $net destroyParasitics }
    read_parasitics
}

# Misses in functional timing with BIST free, as in repair, and in hold
# in shift mode as well.
proc misses {} {
    release_test_controls
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 1 [get_ports scan_en]
    set shift_hold [sta::worst_slack_cmd min]
    hold_test_controls
    puts [format "eco: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew or capacitance misses" \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $shift_hold] $electrical]
    return [expr {$setup < 0 || $hold < 0 || $shift_hold < 0 || $electrical > 0}]
}

# Flat timing of the top with its eight slices, one mode and corner per session
#
#   FLAT_MODE=func FLAT_CORNER=slow sta -no_init -threads 2 -exit scripts/flat_timing.tcl
#
# FLAT_PARASITICS=none leaves out parasitics and the clock tree, for trials on
# netlists that have no SPEF yet. Its figures are not sign-off figures.

set ::env(LEVEL) vbc_top
source flow/common.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics spef
if {[info exists ::env(FLAT_PARASITICS)]} { set parasitics $::env(FLAT_PARASITICS) }
if {$parasitics ni {spef none}} { error "FLAT_PARASITICS is spef or none, not $parasitics" }

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set top_netlist [setting TOP_NETLIST build/vbc_top/final.v]
set slice_netlist [setting SLICE_NETLIST build/vbc_slice/final.v]
set top_spef [setting TOP_SPEF build/vbc_top/final_$corner.spef]
set slice_spef [setting SLICE_SPEF build/vbc_slice/final_$corner.spef]
set report_dir [setting FLAT_REPORTS build/checks/flat]
file mkdir $report_dir

set inputs [list $top_netlist $slice_netlist]
if {$parasitics eq "spef"} { lappend inputs $top_spef $slice_spef }
foreach file $inputs {
    if {![file readable $file]} {
        error "$file is missing; flat timing needs both final netlists and their SPEF (FLAT_PARASITICS=none only for a trial)"
    }
}

# Liberty of one corner
# Every threshold flavour is read, because repair may use any of them. The
# SRAMs have only their typical view, which is derated below.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    dict for {family date} $family_dates {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_[dict get $corner_tags $corner]_nldm_${date}.lib
    }
}
foreach master $design_srams { read_liberty $lib_dir/$master.lib }

# both netlists, the slice linked as its netlist rather than its model
read_verilog $top_netlist
read_verilog $slice_netlist
link_design vbc_top

set slices [get_cells -filter "ref_name == vbc_slice" *]
if {[llength $slices] != 8} { error "[llength $slices] vbc_slice instances in $top_netlist, expected 8" }
set slice_names [lsort -dictionary [lmap slice $slices { get_full_name $slice }]]

# A cell without Liberty becomes a black box and drops out of timing, so
# only the kit's physical cells may lack one.
set masters {}
foreach inst [get_cells -hierarchical *] { dict incr masters [get_property $inst ref_name] }
dict for {master count} $masters {
    if {$master eq "vbc_slice" || [sta::find_liberty_cell $master] ne "NULL"} continue
    if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
        error "$count instances of $master have no timing view"
    }
}

# parasitics of the top and of every slice instance
proc read_parasitics {files} {
    global top_spef slice_spef slice_names
    if {"top" in $files} { read_spef $top_spef }
    if {"slices" in $files} {
        foreach name $slice_names { read_spef -path $name $slice_spef }
    }
}
if {$parasitics eq "spef"} {
    read_parasitics {top slices}
    # Sign-off times a built tree with propagated clocks, so the port budgets
    # count from the mean clock arrival.
    set ::clock_tree_built 1
}

# the mode's constraints as sign-off reads them
read_constraints $mode
if {$parasitics eq "spef"} {
    set_propagated_clock [all_clocks]
    # set_load in the SDC is timed wrongly until the SPEF is read again.
    # Reading the top's SPEF again drops the parasitics of every net that
    # crosses into a slice, so the slices' are read after it.
    read_parasitics {top slices}
}

# The top's constraints see the slices as Liberty models and so carry no
# SRAM derate. Inside the slices the SRAMs take the slice constraints' 10%.
set srams [get_lib_cells [lmap master $design_srams { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Annotation. Tie cells, and inputs and outputs that drive nothing, need no parasitics.
set missing {}
if {$parasitics eq "spef"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "unreadable parasitic annotation report: [string range $annotation 0 200]"
    }
    set excused 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> driver]} continue
        # a port's net carries its name in these netlists
        set port [get_ports -quiet $driver]
        set net [get_nets -quiet $driver]
        set unloaded [expr {$port ne "" && $net ne "" && [llength [get_pins -quiet -of_objects $net]] == 0}]
        set tie [expr {$port eq "" && [string match TIE* [get_property [get_cells -of_objects [get_pins $driver]] ref_name]]}]
        # The clock tree's dummy loads (clkload*) leave their outputs open.
        set open_output 0
        if {$port eq ""} {
            set output_net [get_nets -quiet -of_objects [get_pins $driver]]
            set open_output [expr {$output_net eq "" || [llength [get_pins -quiet -of_objects $output_net]] <= 1}]
        }
        if {$unloaded || $tie || $open_output} {
            incr excused
        } else {
            lappend missing $driver
        }
    }
    if {$excused + [llength $missing] != $unannotated + $partial} {
        error "parasitic annotation report lists [expr {$excused + [llength $missing]}] drivers, not [expr {$unannotated + $partial}]"
    }
    puts "parasitics: $unannotated unannotated and $partial partially annotated drivers, $excused of them tie cells, unloaded inputs or open outputs"
    if {[llength $missing]} { puts "drivers without parasitics: [lrange $missing 0 9]" }
}

# slack in ps, empty where no path is constrained
proc slack_ps {value} {
    if {abs($value) > 1e20} { return "" }
    return [format %.1f [sta::time_sta_ui $value]]
}
set setup_wns [slack_ps [sta::worst_slack_cmd max]]
set setup_tns [slack_ps [sta::total_negative_slack_cmd max]]
set hold_wns [slack_ps [sta::worst_slack_cmd min]]
set hold_tns [slack_ps [sta::total_negative_slack_cmd min]]

set stem $report_dir/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.hold.rpt

puts "\nworst setup endpoints, $mode at $corner"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
puts "\nworst hold endpoints, $mode at $corner"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "\nworst setup path of each group"
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "\nworst hold path of each group"
report_checks -path_delay min -format full_clock_expanded -digits 1

# verdict
set problems {}
if {$setup_wns eq ""} { lappend problems "no constrained setup path" } elseif {$setup_wns < 0} { lappend problems "negative setup slack" }
if {$hold_wns eq ""} { lappend problems "no constrained hold path" } elseif {$hold_wns < 0} { lappend problems "negative hold slack" }
if {[llength $missing]} { lappend problems "[llength $missing] drivers without parasitics" }

set figures "setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"
if {$parasitics eq "none"} { append figures ", trial without parasitics" }
puts ""
if {[llength $problems]} {
    puts "FAIL flat timing $mode $corner: $figures ([join $problems {, }])"
    exit 1
}
puts "PASS flat timing $mode $corner: $figures"

# SLVT share of a level's final netlist
#
#   LEVEL=vbc_slice sta -no_init -exit scripts/check_slvt.tcl
#
# NETLIST and DESIGN name another netlist and its module. Macros, slices and
# the kit's physical cells (taps, fill, decap) are not counted.

set design $::env(LEVEL)
if {[info exists ::env(DESIGN)]} { set design $::env(DESIGN) }
set netlist build/$design/final.v
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
set limit 0.25
if {![file readable $netlist]} { error "$netlist is missing" }

suppress_msg 1212
foreach file [glob build/lib/asap7sc7p5t_*_TT_nldm_*.lib build/lib/fakeram7_*.lib] { read_liberty $file }
read_verilog $netlist
link_design $design

# count by flavour
set counts {LVT 0 RVT 0 SLVT 0}
set unknown {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set master [get_property $inst ref_name]
    if {[regexp {^(fakeram7_\w+|vbc_slice)$} $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix] || [sta::find_liberty_cell $master] eq "NULL"} {
        dict incr unknown $master
        continue
    }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $suffix]
}
if {[dict size $unknown]} { error "cells of no known threshold flavour: $unknown" }

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { error "no standard cell in $netlist" }
set shares [lmap {flavour count} $counts { format "%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}] }]
set share [expr {double([dict get $counts SLVT]) / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share %s: %.1f%% of %d cells against %.0f%% (%s)" \
    $verdict $design [expr {100 * $share}] $total [expr {100 * $limit}] [join $shares {, }]]
if {$verdict eq "FAIL"} { exit 1 }

# Legal placement and the placed timing report

source flow/common.tcl
read_views $build_dir/8_repair.odb

read_constraints func
source $platform_dir/setRC.tcl

detailed_placement

# Repair places its buffers where the wires run, over the macros too, and
# legalization then moves them; at the top by up to 118 um out from over
# the slices (run top-place-2). Setup is therefore repaired once more on
# the legal placement, and the few new cells legalized in their turn.
set_dont_use $dont_use_cells
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
    detailed_placement
}
optimize_mirroring
check_placement -verbose
check_macros

# Placed timing at the slow corner, ideal clocks, with derates, uncertainty
# and clock-gate checks in.
estimate_parasitics -placement
set report $build_dir/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

# threshold mix after repair
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> suffix]} {
        dict incr counts $suffix
        incr total
    }
}
set channel [open $report a]
dict for {suffix count} $counts {
    puts $channel [format "cells %-2s %6d  %.1f%%" $suffix $count [expr {100.0 * $count / $total}]]
}
close $channel

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
puts [exec head -2 $report]

write_db $build_dir/9_detail_place.odb

# Fill, final database, netlist and parasitics for the hand-off

source flow/common.tcl
read_views $build_dir/16_eco_vt.odb {slow fast typical}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# Database and DEF go out before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# netlist without taps and fill, which have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# The kit has one extraction rule set, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow fast typical} {
    write_spef $build_dir/final_$corner.spef
}

# final timing, functional mode, each corner from its SPEF
foreach corner {slow fast typical} { read_spef -corner $corner $build_dir/final_$corner.spef }
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast typical} { read_spef -corner $corner $build_dir/final_$corner.spef }

set report $build_dir/final_timing.txt
set channel [open $report w]
puts $channel "# functional mode, extracted parasitics, written by flow/final.tcl"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast typical} {
    report_checks -path_delay min_max -scenes $corner -format end -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
puts [exec head -4 $report]
report_design_area

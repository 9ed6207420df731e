# Timing-driven global placement

source flow/common.tcl
read_views $build_dir/6_pdn.odb

read_constraints func
check_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven -routability_driven

global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/7_global_place.odb

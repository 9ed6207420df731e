# Detailed route

source flow/common.tcl
read_views $build_dir/13_global_route.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# the router's last violation report, counted for the run's figures
set channel [open $build_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "detailed route: $violations violations"
check_antennas

write_db $build_dir/14_detail_route.odb

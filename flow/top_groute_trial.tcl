# Trial global route of the placed top

source flow/common.tcl
set checkpoint $build_dir/9_detail_place.odb
if {[info exists ::env(TRIAL_DB)]} { set checkpoint $::env(TRIAL_DB) }
read_views $checkpoint

read_constraints func
source $platform_dir/setRC.tcl

# layers and their capacity, as the routing stage sets them
set_routing_layers -signal $global_route_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach layer $global_route_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}

# The router keeps going past congestion, so that the report shows where it
# overflows instead of stopping at the first failed pass.
set report $build_dir/groute_trial
global_route -allow_congestion -verbose \
    -congestion_iterations 50 \
    -congestion_report_file $report.rpt

# No signal may use a closed layer, whatever the overflow says.
set block [ord::get_db_block]
set closed_use 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in $global_route_closed_layers} { incr closed_use }
    }
}
puts "guides on closed layers: $closed_use"

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report.timing

write_db $report.odb
if {$closed_use} { error "$closed_use guides on $global_route_closed_layers" }

# Abstract and timing views of a block, one corner per session

source flow/common.tcl
set corner $::env(VIEW_CORNER)

# The routed block gives the hand-off views. The placed block gives early
# views, with ideal clocks and estimated wires, for checks that cannot wait
# for routing.
set source final
if {[info exists ::env(VIEW_SOURCE)]} { set source $::env(VIEW_SOURCE) }
set view_dir $build_dir
if {$source eq "placed"} { set view_dir $build_dir/placed_views }
file mkdir $view_dir

# Views are written without the input driver (see the interface SDC), and
# with one corner loaded, so that the fast view gets fast clock-to-output.
set ::timing_view 1
if {$source eq "placed"} {
    read_views $build_dir/9_detail_place.odb $corner
    read_constraints func
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    read_views $build_dir/final.odb $corner
    set ::clock_tree_built 1
    read_constraints func
    read_spef $build_dir/final_$corner.spef
}

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

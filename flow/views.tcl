# Abstract and timing views of a placed block, one corner per session

source flow/common.tcl
set corner $::env(VIEW_CORNER)
read_views $build_dir/9_detail_place.odb $corner

# Views are written without the input driver (see the interface SDC), and
# with one corner loaded, so that the fast view gets fast clock-to-output.
set ::timing_view 1
read_constraints func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

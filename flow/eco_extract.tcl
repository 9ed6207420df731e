# Extraction of the routed database for the ECO's repairs

# Extraction rewrites the router's patches as wires, and the detailed router
# then read the routed block as hundreds of thousands of violations (run
# slice-route-2). It therefore runs in a session of its own that writes only
# the SPEF, and the ECO edits an untouched database.
source flow/common.tcl
read_views $build_dir/14_detail_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef

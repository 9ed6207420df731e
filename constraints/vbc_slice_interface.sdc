# vbc_slice ports, derates

# drivers and loads
# Views for the top are written without the input driver, because
# write_timing_model would count its delay into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Pixel stream from the top's skid buffer, which may sit across the spine
# from a north slice.
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$outside -max 425 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 425 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# warp link to the crossbar input buffer
set warp_outputs [get_ports {warp_valid warp_flit[*] warp_tag[*]}]
set_output_delay {*}$outside -max 350 $warp_outputs
set_output_delay {*}$outside -min 0 $warp_outputs
set_input_delay {*}$outside -max 300 [get_ports warp_credit]
set_input_delay {*}$outside -min 0 [get_ports warp_credit]

# tiles, draw-table writes, control and BIST from spine registers
set spine_inputs [get_ports {core_rst_n tile_x[*] tile_y[*] dtw_valid dtw_addr[*] dtw_data[*] cfg_slice_id[*] bist_start bist_macro[*]}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set spine_outputs [get_ports {tile_take tile_done dtw_pending sts_flush bist_busy bist_done bist_fail bist_record[*]}]
set_output_delay {*}$outside -max 350 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# test controls and scan chains
set test_inputs [get_ports {scan_en test_mode bist_select scan_in[*]}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 350 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have only a typical view, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34}]

# vbc_top ports, derates

# drivers and loads
# The hand-off Liberty is written without the input driver, because
# write_timing_model would count its delay into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]
set tap [at_mean_arrival tck]

# pixel streams, south edge
set pixel_inputs [get_ports {pix_valid[*] pix_data[*]}]
set_input_delay {*}$core -max 425 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 425 [get_ports {pix_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {pix_ready[*]}]

# warp links, north edge
set warp_outputs [get_ports {warp_valid[*] warp_flit[*] warp_tag[*]}]
set_output_delay {*}$core -max 470 $warp_outputs
set_output_delay {*}$core -min 0 $warp_outputs
set_input_delay {*}$core -max 470 [get_ports {warp_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {warp_credit[*]}]

# AHB-Lite, west edge; hresetn is timed as an AHB input
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# TAP, west edge
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -max 20000 $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
# The release of trst_n is timed by recovery and removal. It is taken as
# released within a quarter period of a rising TCK edge, which leaves the
# falling-edge TDO register its recovery time.
set_input_delay {*}$tap -max 10000 [get_ports trst_n]
set_input_delay {*}$tap -min 0 [get_ports trst_n]
# TDO changes on the falling edge of TCK (IEEE 1149.1), so its budget is
# taken against that edge and the next device keeps the half period before
# its rising-edge sample.
set_output_delay {*}$tap -clock_fall -max 20000 [get_ports tap_tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tap_tdo]

# scan, west edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 300 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 350 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# slice outputs
# Flit bit 143 is tied low inside every slice, which the slice's timing view
# cannot show, so the crossbar's copies of it are held at zero too.
set_case_analysis 0 [get_pins {*/warp_flit[143]}]

# core reset
# core_rst_n is asynchronous and enters through a two-flop synchronizer, so
# it gets a bound on top of a zero delay. The delay is taken from the clock
# edge itself, not from the tree's mean arrival as elsewhere, because the
# bound ignores clock latency and would otherwise start some 900 ps late.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold at the synchronizer's first stage has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

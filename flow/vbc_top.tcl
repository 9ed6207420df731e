# lautoka-vbc top: eight hardened slices around the spine

set top vbc_top
set rtl_files {
    rtl/vbc_pkg.sv
    rtl/vbc_sync.sv
    rtl/vbc_clock_gate.sv
    rtl/vbc_reset_sync.sv
    rtl/vbc_ahb_regs.sv
    rtl/vbc_core_regs.sv
    rtl/vbc_tile_dist.sv
    rtl/vbc_dt_bcast.sv
    rtl/vbc_pix_skid.sv
    rtl/vbc_xbar_input.sv
    rtl/vbc_xbar_output.sv
    rtl/vbc_xbar.sv
    rtl/vbc_warp_port.sv
    rtl/vbc_tap_fsm.sv
    rtl/vbc_tap_regs.sv
    rtl/vbc_bist_ctrl.sv
    rtl/vbc_test_ctrl.sv
    rtl/vbc_sram_256x32.sv
    rtl/vbc_sram_256x34.sv
    rtl/vbc_mbist.sv
    rtl/vbc_slice_mem.sv
    rtl/vbc_slice_input.sv
    rtl/vbc_bin_match.sv
    rtl/vbc_bin_tail.sv
    rtl/vbc_slice_write.sv
    rtl/vbc_link_table.sv
    rtl/vbc_emitter.sv
    rtl/vbc_slice.sv
    rtl/vbc_top.sv
}

# macros
set sram_masters {}
set blocks {vbc_slice}
set block_clock_pin core_clk
set black_boxes {vbc_slice}

# clocks and modes
set clock_period_ps 943
set mode_constraints {
    func constraints/vbc_top_func.sdc
    shift constraints/vbc_top_shift.sdc
    bist constraints/vbc_top_bist.sdc
}

# floorplan
set core_margin 1.08
# The north strip holds the warp port registers (1,424 scan flops, about
# six rows over the two middle slices), their port buffers and the strip's
# clock branch, and is 5.94 um (22 rows) taller than the south strip.
set north_strip_extra 5.94
set macro_halo 1.0

# placement and the layers its routing estimates use
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# Global-route capacity kept back on each layer range. M7 keeps all of its
# tracks, because over the slices it carries only straight runs and the
# router already takes half of it there (see below).
set routing_adjustments {M2-M6 0.25}

# The global router takes the top routing layer as blocked over a block
# whose obstructions reach the layer just below it, which left no M7 over
# the slices. It therefore routes up to M8 with all of M8's capacity taken
# away, so that M7 keeps its tracks over the slices and no signal reaches M8.
set global_route_layers M2-M8
set global_route_closed_layers {M8}

# warp port registers, placed in the north strip above their pins
set strip_registers {gen_warp*.u_port.*}
set strip_buffer_rows 2

# Registers with a clock branch of their own (cts.tcl): name, instance
# patterns, registers per leaf buffer. The warp port registers sit in the
# north strip, and the crossbar's ungated registers hold the allocator loop,
# which cannot afford the skew between two of the tree builder's branches.
# The pixel skids are port registers: on the tree builder's tree they came
# up to 135 ps ahead of the mean arrival at global route (run top-r10,
# gen_pixel[2]), which broke the pixel budget and the port-skew limit.
#
# A leaf size just below the group's size over a power of two saves a level:
# at 16, the skids' 2,072 registers took 8 levels and came 48 ps late at the
# tree stage, 73 ps behind their target, which set the reference for every
# other branch, and the crossbar's 2,272 sinks took 8 levels and 362 padding
# buffers (run top-e1). At 33 and 36 both take 6.
set own_branches {
    strip {gen_warp*.u_port.*} 16
    crossbar {u_xbar.*} 36
    skid {gen_pixel*.u_skid.*} 33
}

# Target of a branch against the reference arrival, in ps, where it is not
# the reference itself. The pixel inputs' minimum input delay is 0 from the
# mean arrival, so a skid clocked at the mean needs hold delay on the pixel
# path, and the hold repair put it ahead of the wire from the south edge
# (top-r11: -128.2 ps at global route, 268.8 ps on one hold buffer driving
# that wire). Clocked 25 ps ahead, within the port-skew limit, the skids
# take the pixel inputs' hold from the clock instead.
set branch_offsets {skid -25.0}

# port buffers placed at their pins, in the edge strips
set edge_buffer_ports {pix_* warp_*}

# test controls held by case analysis in the functional SDC: the scan
# enable port, and the TAP's scan configuration and BIST select registers
set test_controls {scan_en}
set test_control_nets {test_mode bist_select}

# The slices tie their scan outputs until their chains are stitched, so the
# top's scan outputs have no timing arc yet.
set unconstrained_allowed {scan_out*}

# Clock nets of the tree builder whose register pins span more than the
# limit (half perimeter, um) are split into parts of at most the second
# figure (cts.tcl).
set leaf_span_limit 100
set leaf_span_part 50

# Layer assignment by resistance for the nets of worst slack. Without it the
# router left long spine and pixel wires on M2 and M3: the wire from the
# south edge to gen_pixel[3]'s skid ran 192 um on M2 and M3 and took 184 ps,
# and the BIST record wires across the spine 100 ps (top-r12).
set global_route_options {-critical_nets_percentage 10 -resistance_aware}

# Extra hold uncertainty for the ECO's hold repair at the slices' edges
# (flow/eco.tcl): flat timing of top-r14e read the crossbar entries behind
# slice 3 12 ps worse at SS than the slice's timing view did.
set edge_hold_margin 12

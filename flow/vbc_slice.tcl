# Classifier slice

set top vbc_slice
set rtl_files {
    rtl/vbc_pkg.sv
    rtl/vbc_sync.sv
    rtl/vbc_clock_gate.sv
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
}

# macros
set sram_masters {fakeram7_256x32 fakeram7_256x34}
set blocks {}
set block_clock_pin {}
set black_boxes {}

# clocks and modes
set clock_period_ps 943
set mode_constraints {
    func constraints/vbc_slice_func.sdc
    shift constraints/vbc_slice_shift.sdc
    bist constraints/vbc_slice_bist.sdc
}

# floorplan: the outline frozen with the RTL, which gave the planned
# utilization (as the specification defines it) at the first synthesis
set die_size {158.76 117.72}
set utilization 0.56
set core_margin 1.08
set macro_halo 1.0

# placement and the layers its routing estimates use
set place_density 0.66
set signal_layers M2-M6
set clock_layers M4-M6

# global-route capacity kept back on each layer range
set routing_adjustments {M2-M6 0.25}
set global_route_layers $signal_layers
set global_route_closed_layers {}

# registers placed at their pins: none
set strip_registers {}

# clock branches of their own: none
set own_branches {}
set branch_offsets {}

# port buffers placed at their pins: none, the ports face the spine
set edge_buffer_ports {}

# test controls held by case analysis in the functional SDC
set test_controls {scan_en test_mode bist_select}
set test_control_nets {}

# endpoints that may stay unconstrained: none
set unconstrained_allowed {}

# tree builder's wide nets split: not at the slice
set leaf_span_limit 0
set leaf_span_part 0

# global route as the tool sets it
set global_route_options {}

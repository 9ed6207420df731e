# Netlist, scan flops and outline

source flow/common.tcl

foreach file [cell_libs slow] { read_liberty $file }
foreach file [macro_libs slow] { read_liberty $file }
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
read_verilog $build_dir/1_synth.v
link_design $top

read_constraints func
check_constraints

source flow/scan_swap.tcl

# ABC's buffers are sized without placement. Removing them here lets the
# timing-driven placer buffer what needs it, and is much faster than its own
# removal pass.
remove_buffers

# areas by kind
set block [ord::get_db_block]
set cell_area 0.0
set macro_widths 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_widths [expr {$macro_widths + $width}]
        incr macro_count
        set macro_height $height
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
puts [format "cell area %.1f um2, macro row %.2f um wide" $cell_area $macro_widths]

switch $level {
    vbc_slice {
        # The outline was frozen with the RTL, so a later change of logic
        # moves the utilization and not the die.
        lassign $die_size die_width die_height
        set pairs [expr {$macro_count / 2}]
        set macro_blocked [expr {($macro_widths + 2 * $pairs * $macro_halo) * ($macro_height + $macro_halo)}]
        set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
        puts [format "slice: die %.3f x %.3f um, %d macro pairs, utilization %.3f" \
            $die_width $die_height $pairs [expr {$cell_area / ($core_area - $macro_blocked)}]]
    }
    vbc_top {
        # Two rows of four slices around the spine, plain channels between
        # them and a margin to the die edge.
        set slice [[ord::get_db] findMaster vbc_slice]
        set slice_width [ord::dbu_to_microns [$slice getWidth]]
        set slice_height [ord::dbu_to_microns [$slice getHeight]]
        # A little slack lets each slice sit on the M5 track grid.
        set die_width [expr {ceil((4 * $slice_width + 3 * $slice_channel + 2 * $top_margin + 0.2) / 0.216) * 0.216}]
        set die_height [expr {ceil((2 * $slice_height + $spine_height + 2 * $top_margin + $north_strip_extra) / 0.54) * 0.54}]
        puts [format "top: die %.3f x %.3f um (%.2f:1), slices %.3f x %.3f um" \
            $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height]
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/2_floorplan.odb

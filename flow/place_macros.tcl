# SRAM row along the north edge

source flow/common.tcl
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [ord::dbu_to_microns [$core dx]]

switch $level {
    vbc_slice {
        # macros by role, in lane and bank order
        set draw_tables {}
        set lists {}
        foreach inst [$block getInsts] {
            switch [[$inst getMaster] getName] {
                fakeram7_256x32 { lappend draw_tables [$inst getName] }
                fakeram7_256x34 { lappend lists [$inst getName] }
            }
        }
        set draw_tables [lsort -dictionary $draw_tables]
        set lists [lsort -dictionary $lists]
        puts "draw tables: $draw_tables"
        puts "list macros: $lists"

        # List banks take the middle of the row and the draw-table copies
        # its ends. Each pair stands back to back (R0, then MY), so every
        # channel between pairs faces two pin edges, and the end channels
        # face one.
        set row [concat [lrange $draw_tables 0 1] $lists [lrange $draw_tables 2 end]]
        set row_width 0.0
        foreach name $row {
            set row_width [expr {$row_width + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
        }
        set pairs [expr {[llength $row] / 2}]
        set channel [expr {($core_width - $row_width) / ($pairs)}]
        set site 0.054

        # place_macro moves each macro so that its M4 pins sit on M4
        # tracks. Rounding the row down to a track keeps it inside the core.
        set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
        set x [expr {$core_left + floor($channel / 2 / $site) * $site}]
        foreach {west east} $row {
            foreach name [list $west $east] orientation {R0 MY} {
                set master [[$block findInst $name] getMaster]
                set width [ord::dbu_to_microns [$master getWidth]]
                set y [expr {floor(($core_top - [ord::dbu_to_microns [$master getHeight]]) / $track) * $track}]
                place_macro -macro_name $name -location [list $x $y] -orientation $orientation
                set x [expr {$x + $width}]
            }
            set x [expr {$x + floor($channel / $site) * $site}]
        }
        puts [format "macro row: %d pairs, channels %.2f um between pairs" $pairs $channel]
    }
    vbc_top {
        # Slices 0 to 3 form the north row (R0) and 4 to 7 the south row
        # (MX), west to east, so every slice's port edge faces the spine.
        # place_macro puts each slice on the M4 and M5 track grid, which the
        # positions are rounded to beforehand.
        set slices [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getName] eq "vbc_slice" ? [$inst getName] : [continue]}
        }]]
        set master [[ord::get_db] findMaster vbc_slice]
        set slice_width [ord::dbu_to_microns [$master getWidth]]
        set slice_height [ord::dbu_to_microns [$master getHeight]]
        set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
        set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
        set south_y [expr {ceil($top_margin / $track) * $track}]
        set north_y [expr {floor(($die_height - $top_margin - $north_strip_extra - $slice_height) / $track) * $track}]
        foreach name $slices index [lsearch -all $slices *] {
            set column [expr {$index % 4}]
            set x [expr {ceil(($top_margin + $column * ($slice_width + $slice_channel)) / $track) * $track}]
            if {$index < 4} {
                place_macro -macro_name $name -location [list $x $north_y] -orientation R0
            } else {
                place_macro -macro_name $name -location [list $x $south_y] -orientation MX
            }
        }

        # The top's own cells go in the spine. Rows are kept there and in a
        # strip along the north and south edges for the port buffers of the
        # warp and pixel buses, and removed elsewhere, so the channels between
        # slices stay free of logic. The strips are blocked until repair
        # places those buffers.
        set spine_bottom [ord::microns_to_dbu [expr {$south_y + $slice_height + $macro_halo}]]
        set spine_top [ord::microns_to_dbu [expr {$north_y - $macro_halo}]]
        set south_strip [ord::microns_to_dbu [expr {$south_y - $macro_halo}]]
        set north_strip [ord::microns_to_dbu [expr {$north_y + $slice_height + $macro_halo}]]
        set kept 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {([$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top)
                || [$box yMax] <= $south_strip || [$box yMin] >= $north_strip} {
                incr kept
            } else {
                odb::dbRow_destroy $row
            }
        }
        odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $south_strip
        odb::dbBlockage_create $block [$core xMin] $north_strip [$core xMax] [$core yMax]
        puts [format "spine: %.2f um between the rows of slices, %d cell rows" \
            [expr {$north_y - $south_y - $slice_height}] $kept]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}
check_macros

if {$level ne "vbc_slice"} {
    write_db $build_dir/3_place_macros.odb
    exit
}

# Utilization counts the macros with their halo as blocked. The row is flush
# with the north edge, so the halo lies on the pin sides and below.
set blocked 0.0
set halo [ord::microns_to_dbu $macro_halo]
set core_box [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [odb::newSetFromRect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set blocked_set [odb::andSet $core_box [odb::orSets $macro_boxes]]
foreach rect [odb::getRectangles $blocked_set] {
    set blocked [expr {$blocked + [ord::dbu_to_microns [$rect dx]] * [ord::dbu_to_microns [$rect dy]]}]
}
set free [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $blocked}]
puts [format "utilization %.3f (cells %.1f um2 over %.1f um2 free of macros and halos)" [expr {$cell_area / $free}] $cell_area $free]

write_db $build_dir/3_place_macros.odb

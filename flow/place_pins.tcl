# Ports by interface and edge

source flow/common.tcl
read_db $build_dir/3_place_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set placed {}

# bit-blasted port names of a pattern, lowest bit first
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

# Spread pins evenly from one point of an edge to another, each on a track
# of the layer, in the order given. A pin runs along its track into the die:
# drawn across it on the west edge, the top's pins had no access point.
proc spread_pins {names side layer from to} {
    global block placed
    set routing_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $routing_layer]
    set vertical [expr {$side in {bottom top}}]
    set first [ord::dbu_to_microns [lindex [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] 0]]
    set pitch [ord::dbu_to_microns [$routing_layer getPitch]]
    set width [ord::dbu_to_microns [$routing_layer getWidth]]
    set length [expr {max(0.3, [$routing_layer getArea] / $width)}]
    set edge [dict get [dict create bottom 0 left 0 top [ord::dbu_to_microns [[$block getDieArea] yMax]] right [ord::dbu_to_microns [[$block getDieArea] xMax]]] $side]
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 2 * $pitch} { error "[llength $names] pins do not fit between $from and $to on $layer" }
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set on_track [expr {$first + round(($position - $first) / $pitch) * $pitch}]
        set location [expr {$vertical ? [list $on_track $edge] : [list $edge $on_track]}]
        set size [expr {$vertical ? [list $width $length] : [list $length $width]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    lappend placed {*}$names
}

switch $level {
    vbc_slice {
        # South edge, west to east. Pixel lanes 0 and 1 sit under the west
        # draw-table copies and lanes 2 and 3 under the east ones. The warp
        # bus leaves from the middle, below the list banks and the emitter,
        # with the clock between its halves.
        set groups [list \
            [lrange [ports_matching {pix_data*}] 0 63] \
            [ports_matching {pix_valid pix_ready tile_*}] \
            [lrange [ports_matching {warp_flit*}] 0 71] \
            [ports_matching {core_clk core_rst_n}] \
            [concat [lrange [ports_matching {warp_flit*}] 72 end] [ports_matching {warp_tag* warp_valid warp_credit}]] \
            [ports_matching {dtw_* cfg_* sts_* bist_* scan_* test_mode}] \
            [lrange [ports_matching {pix_data*}] 64 end]]
        set margin 2.0
        set gap 2.0
        set count [llength [concat {*}$groups]]
        set step [expr {($die_width - 2 * $margin - ([llength $groups] - 1) * $gap) / $count}]
        set x $margin
        foreach group $groups {
            set end [expr {$x + [llength $group] * $step}]
            spread_pins $group bottom M5 $x $end
            set x [expr {$end + $gap}]
        }
    }
    vbc_top {
        set slices {}
        set slice_insts {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "vbc_slice"} continue
            regexp {\[(\d+)} [$inst getName] -> index
            dict set slices $index [$inst getBBox]
            dict set slice_insts $index $inst
        }

        # North edge: each SE's warp bus in one piece, all eight over the two
        # middle slices of the north row, leaving on M7.
        set warps {}
        for {set se 0} {$se < 8} {incr se} {
            lappend warps warp_valid\[$se\]
            for {set bit [expr {144 * $se}]} {$bit < 144 * ($se + 1)} {incr bit} { lappend warps warp_flit\[$bit\] }
            for {set bit [expr {32 * $se}]} {$bit < 32 * ($se + 1)} {incr bit} { lappend warps warp_tag\[$bit\] }
            lappend warps warp_credit\[$se\]
        }
        set from [ord::dbu_to_microns [[dict get $slices 1] xMin]]
        set to [ord::dbu_to_microns [[dict get $slices 2] xMax]]
        spread_pins $warps top M7 $from $to

        # South edge: every pixel pin straight below the slice pin of the same
        # bit (through the spine skid), one M7 track west of it for the south
        # row and one track east for the north row. The two rows' buses then
        # run up over the south row without a jog, because the global router
        # has no horizontal layer over a slice.
        set layer [[ord::get_db_tech] findLayer M7]
        set pitch [ord::dbu_to_microns [$layer getPitch]]
        set first [ord::dbu_to_microns [lindex [[$block findTrackGrid $layer] getGridX] 0]]
        set width [ord::dbu_to_microns [$layer getWidth]]
        set length [expr {max(0.3, [$layer getArea] / $width)}]
        set pixel_tracks {}
        foreach name [ports_matching {pix_*}] {
            regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit
            set bus_width [expr {$base eq "pix_data" ? 128 : 1}]
            set slice_index [expr {$bit / $bus_width}]
            set slice_name [expr {$bus_width > 1 ? "$base\[[expr {$bit % $bus_width}]\]" : $base}]
            set slice_pin [[dict get $slice_insts $slice_index] findITerm $slice_name]
            if {$slice_pin eq "NULL"} { error "$name has no slice pin $slice_name" }
            set box [$slice_pin getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set side [expr {[[$slice_pin getInst] getOrient] eq "MX" ? -1 : 1}]
            set track [expr {round(($x - $first) / $pitch) + $side}]
            place_pin -pin_name $name -layer M7 -location [list [expr {$first + $track * $pitch}] 0] \
                -pin_size [list $width $length] -force_to_die_boundary
            lappend pixel_tracks $track
            lappend placed $name
        }
        set pixel_tracks [lsort -integer $pixel_tracks]
        foreach west [lrange $pixel_tracks 0 end-1] east [lrange $pixel_tracks 1 end] {
            if {$east - $west < 2} { error "pixel pins closer than two M7 tracks at track $west" }
        }

        # West edge, within the spine: clocks and resets, AHB-Lite, TAP, scan.
        set west [concat \
            [ports_matching {core_clk core_rst_n hclk hresetn}] \
            [ports_matching {ahb_*}] \
            [ports_matching {tck trst_n tap_*}] \
            [ports_matching {scan_en scan_in* scan_out*}]]
        set spine_bottom [ord::dbu_to_microns [[dict get $slices 4] yMax]]
        set spine_top [ord::dbu_to_microns [[dict get $slices 0] yMin]]
        spread_pins [lreverse $west] left M4 [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]
    }
}

# every port exactly once
if {[llength $placed] != [llength [lsort -unique $placed]]} { error "a port is placed twice" }
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "ports without a place: $missing" }
puts "pins: [llength $placed] placed"

write_db $build_dir/4_place_pins.odb

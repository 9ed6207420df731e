# Supply bumps of the top as feed points on its M9 straps, printed as the
# [power] sources lines of the sign-off configuration

source flow/common.tcl
read_db $build_dir/6_pdn.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Each rail has its own 50 um bump grid, and the VSS grid sits half a pitch
# off the VDD grid in both directions. Both grids are centred on the die.
# Pads are taken as 16 um wide, since the package gives no size yet.
set bump_pitch 50.0
set pad_width 16.0
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2 - $bump_pitch / 4}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2 - $bump_pitch / 4}]
set rail_offset [dict create VDD 0.0 VSS [expr {$bump_pitch / 2}]]

# M9 straps of a net as x ranges, each with its y extent
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] { ord::dbu_to_microns $value }]
        }
    }
    return $straps
}

# A bump feeds every strap of its rail under its pad, at three points
# along each, so that the pad's width counts.
set lines {}
set counts {}
dict for {net offset} $rail_offset {
    set straps [m9_straps $net]
    if {![llength $straps]} { error "no M9 straps on $net" }
    set points {}
    set bumps 0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$first_y + $offset + $row * $bump_pitch}]
        if {$y < 0 || $y > $die_height} continue
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$first_x + $offset + $column * $bump_pitch}]
            if {$x < 0 || $x > $die_width} continue
            set fed 0
            foreach strap $straps {
                lassign $strap left right bottom top
                set centre [expr {($left + $right) / 2}]
                if {abs($centre - $x) > $pad_width / 2} continue
                foreach step {-1 0 1} {
                    set point_y [expr {$y + $step * $pad_width / 3}]
                    if {$point_y < $bottom || $point_y > $top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
                    set fed 1
                }
            }
            if {!$fed} { error [format "bump of %s at (%.1f, %.1f) lies over no M9 strap" $net $x $y] }
            incr bumps
        }
    }
    lappend counts "# $net: $bumps bumps, [llength $points] feed points"
    lappend lines "sources.$net = \[" {*}[lmap point $points { string cat "    " $point , }] "\]"
}

# One short line at a time, because the tool's console splits long ones.
foreach line [concat $counts {{[power]}} $lines] { puts $line }

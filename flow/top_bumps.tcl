# Supply bumps of the top as feed points on its M9 straps, printed as the
# [power] sources lines of the sign-off configuration

source flow/common.tcl
read_db $build_dir/6_pdn.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Bumps sit on a staggered 50 um array centred on the die: rows half a
# pitch apart, a pitch apart along each row, every other row shifted by
# half a pitch. Rails alternate along each row and each column, so both
# rails have bumps next to every die edge. Pads are taken as 16 um wide,
# since the package gives no size yet, and their centres stay at least
# 8 um inside the die.
set bump_pitch 50.0
set pad_width 16.0
set edge_clearance 8.0
set step [expr {$bump_pitch / 2}]
set columns [expr {2 * int(floor($die_width / $bump_pitch))}]
set rows [expr {2 * int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $step) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $step) / 2}]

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

# A site (column, row) holds a bump when column + row is even. It takes
# VDD when (column + row) / 2 is even and VSS otherwise, which puts each
# rail on diagonal lines of bumps 35 um apart.
set lines {}
set counts {}
foreach net {VDD VSS} parity {0 1} {
    set straps [m9_straps $net]
    if {![llength $straps]} { error "no M9 straps on $net" }
    set points {}
    set bumps 0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$first_y + $row * $step}]
        for {set column 0} {$column < $columns} {incr column} {
            if {($column + $row) % 2 || (($column + $row) / 2) % 2 != $parity} continue
            set x [expr {$first_x + $column * $step}]
            if {min($x, $die_width - $x, $y, $die_height - $y) < $edge_clearance} {
                error [format "bump of %s at (%.1f, %.1f) lies too close to the die edge" $net $x $y]
            }

            # A bump feeds every strap of its rail under its pad, at three
            # points along each, so that the pad's width counts.
            set fed 0
            foreach strap $straps {
                lassign $strap left right bottom top
                set centre [expr {($left + $right) / 2}]
                if {abs($centre - $x) > $pad_width / 2} continue
                foreach offset {-1 0 1} {
                    set point_y [expr {$y + $offset * $pad_width / 3}]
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

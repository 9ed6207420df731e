# A top floorplan with two faults for scripts/check_floorplan.tcl: slice 3
# pushed to the east die edge, which widens its west channel past 10 um, and
# one standard cell moved into the channel between slices 0 and 1.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

proc slice {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "vbc_slice" && [regexp "gen_slice.\\\[$index.\\\]" [$inst getName]]} { return $inst }
    }
    error "no slice $index"
}

set east [slice 3]
set die [$block getDieArea]
set box [$east getBBox]
set step [expr {([$die xMax] - [$box xMax]) / 54 * 54}]
$east setPlacementStatus PLACED
$east setLocation [expr {[lindex [$east getLocation] 0] + $step}] [lindex [$east getLocation] 1]
$east setPlacementStatus LOCKED
puts "[$east getName] moved [ord::dbu_to_microns $step] um east"

set cell ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {$cell eq "" || [string compare [$inst getName] [$cell getName]] < 0} { set cell $inst }
}
set west_box [[slice 0] getBBox]
$cell setLocation [expr {[$west_box xMax] + [ord::microns_to_dbu 1.0]}] [expr {[$west_box yMin] + [ord::microns_to_dbu 10.0]}]
$cell setPlacementStatus PLACED
puts "[$cell getName] moved into the channel east of slice 0"

write_db $::env(BAD_DB)

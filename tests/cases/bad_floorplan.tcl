# A slice floorplan with two faults for scripts/check_floorplan.tcl: one
# list macro turned from MY to R0, and one pixel pin moved to the north edge.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

set lists [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram7_256x34" ? $inst : [continue]}
}]]
set macro [lindex $lists 1]
puts "[$macro getName] [$macro getOrient] turned to R0"
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus LOCKED

set pin [lindex [[$block findBTerm {pix_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

write_db $::env(BAD_DB)

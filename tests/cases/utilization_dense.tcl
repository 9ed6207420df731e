# A slice floorplan whose netlist has grown by 5% of its cell area after the
# core was sized, which scripts/check_floorplan.tcl must reject at 56%.
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { incr cell_area [expr {[$master getWidth] * [$master getHeight]}] }
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count [expr {int(0.05 * $cell_area / ([$master getWidth] * [$master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master extra_buffer_$index
}
puts "$count buffers added"

write_db $::env(BAD_DB)

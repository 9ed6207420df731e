# A slice with 40 buffers in series between its warp_valid register and the
# port, which scripts/flat_timing.tcl must reject: the path ends in the top's
# crossbar input buffer and no longer fits in a core cycle. Writes the slice's
# netlist and a SPEF estimated from placement.
set ::env(LEVEL) vbc_slice
source flow/common.tcl
read_views $::env(SLICE_DB) slow
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set port [$block findBTerm warp_valid]
set net [$port getNet]
set box [$port getBBox]
set master [[ord::get_db] findMaster $buffer_cell]
$port disconnect
set previous $net
for {set index 0} {$index < 40} {incr index} {
    set buffer [odb::dbInst_create $block $master slow_warp_valid_$index]
    $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + 540 * $index}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block slow_warp_valid_$index]
    [$buffer findITerm Y] connect $previous
}
$port connect $previous
puts "warp_valid now leaves through 40 buffers"

write_verilog $::env(BAD_NETLIST)
estimate_parasitics -placement -spef_file $::env(BAD_SPEF)

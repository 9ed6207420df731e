# Swap every scannable flop for its SDFH twin

# The SE pins join the scan_en net, and the SI pins share one tie-low net
# until the chains are stitched. That net is kept away from repair, which
# would otherwise buffer a constant.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie_master [[ord::get_db] findMaster $tie_low_cell]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_low_cell]
[$tie_inst findITerm L] connect $tie_net

# TAP registers keep their plain flops
set unscanned {}
if {[llength [sta::find_clocks_matching tck 0 0]]} {
    foreach inst [all_registers -clock tck -cells] { dict set unscanned [[sta::sta_to_db_inst $inst] getName] 1 }
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(\w+)$} [$master getName] -> suffix]} continue
    set name [$inst getName]
    if {[dict exists $unscanned $name]} continue
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$suffix]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
}
$tie_net setDoNotTouch 1
puts "scan: $swapped flops swapped to SDFHx1, [dict size $unscanned] TAP registers kept"

# Electrical and setup repair at the slow corner

source flow/common.tcl
read_views $build_dir/7_global_place.odb

read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# The functional SDC holds the test controls constant, and buffer_ports and
# repair_design leave constant nets alone. They are freed here so that scan_en
# gets a port buffer and a buffer tree, then held again for setup repair.
release_test_controls
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Buffers of the edge buses go to the cell strip beside their pins, so that
# the port drivers see no wire across a row of slices.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
proc edge_port {name} {
    foreach pattern $::edge_buffer_ports {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# A constant edge output gets a tie cell of its own, placed below like a
# port buffer. buffer_ports leaves constant nets alone, and synthesis drives
# every constant zero from one tie net: since the crossbar's inputs set the
# flit's bit 143 to zero (RTL commit 27d5d85), bit 143 of each warp port
# shared that net with the slices' configuration pins, and the move below
# stopped at a slice (ODB-0359).
set split_ties 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![edge_port $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set tie_master ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [$master getName] in [list $tie_high_cell $tie_low_cell]} {
            set tie_master $master
            set tie_pin [[$iterm getMTerm] getName]
        }
    }
    if {$tie_master eq ""} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} continue
    set base tie_[regsub -all {[^A-Za-z0-9]+} $name _]
    set tie_net [odb::dbNet_create $block $base]
    $bterm disconnect
    $bterm connect $tie_net
    set tie [odb::dbInst_create $block $tie_master $base]
    [$tie findITerm $tie_pin] connect $tie_net
    incr split_ties
}
if {$split_ties} {
    global_connect
    puts "repair: $split_ties constant edge outputs get a tie cell of their own"
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![edge_port $name]} continue
    set net [$bterm getNet]
    # only the port's own buffer (or tie) moves, never a cell that the net
    # shares with other loads
    if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
        error "edge port $name shares its net [$net getName] with [llength [$net getITerms]] cells and [llength [$net getBTerms]] ports after buffer_ports"
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMin] < [$core yMin] ? [$core yMin] + $row_height : [$core yMax] - 2 * $row_height}]
    foreach iterm [[$bterm getNet] getITerms] {
        [$iterm getInst] setLocation $x $y
        [$iterm getInst] setPlacementStatus PLACED
    }
}

# The strips are open to repair from here on, so that repeaters on these
# wires can stay beside the edge.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# Synthesis maps every constant to one tie cell of each kind, which at the
# top drove the set and reset pins of all TAP registers (2.9 ns of slew at
# global route). Each load gets a tie of its own.
repair_tie_fanout -separation 2 $tie_high_cell/H
repair_tie_fanout -separation 2 $tie_low_cell/L

repair_design -slew_margin 10 -cap_margin 10
hold_test_controls

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10

report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/8_repair.odb

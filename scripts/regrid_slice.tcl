# Supply grid of flow/pdn.tcl rebuilt on a routed slice, for a layout routed before a grid change

# flow/pdn.tcl runs unchanged: its read_db takes REGRID_IN with the slice's
# supply wiring and pins removed, and its write_db goes to REGRID_OUT. Signal
# wires stay as routed, so where a new strap or via stack lands on one the
# result has shorts. It serves the drop analysis, and the routed layout comes
# from the flow with the new grid.
set regrid_in $::env(REGRID_IN)
set regrid_out $::env(REGRID_OUT)

rename read_db pdn_read_db
rename write_db pdn_write_db

proc read_db {args} {
    pdn_read_db $::regrid_in
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set wires 0
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
            incr wires
        }
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
                incr pins
            }
        }
        puts "regrid: $name lost $wires special wires and $pins pins"
    }
}

proc write_db {args} {
    pdn_write_db $::regrid_out
    puts "regrid: wrote $::regrid_out"
}

source flow/pdn.tcl

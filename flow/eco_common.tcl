# Parasitics and misses of the ECO's repair and route steps

# The kit has one extraction rule set, so both corners read the same SPEF.
# The SDC measures the tree from these parasitics, and its set_load is timed
# only once the SPEF is read again.
# Placement estimates are made first, so that the repairs below estimate each
# net that they change; every other net keeps its extracted parasitics. With
# the SPEF alone, the resizer took changed nets as wire-load models.
proc read_parasitics {} {
    global spef
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Extraction of the routed ECO. The extracted network is taken out of the
# database once written, since the timer reads it from the SPEF.
proc load_parasitics {} {
    global rcx_rules spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach net [[ord::get_db_block] getNets] { $net destroyParasitics }
    read_parasitics
}

# Misses in functional timing with BIST free, as in repair, and in hold
# in shift mode as well.
proc misses {} {
    release_test_controls
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 1 [get_ports scan_en]
    set shift_hold [sta::worst_slack_cmd min]
    hold_test_controls
    puts [format "eco: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew or capacitance misses" \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $shift_hold] $electrical]
    return [expr {$setup < 0 || $hold < 0 || $shift_hold < 0 || $electrical > 0}]
}

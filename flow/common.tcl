# Kit views, corners and settings shared by every stage

set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set lib_dir build/lib
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# threshold flavours, the first gives flops and clock buffers
set vt_flavours {LVT RVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set primary_suffix [dict get $vt_suffix [lindex $vt_flavours 0]]

# corners: process tag of the kit and the file date of each cell family
set corner_tags [dict create slow SS fast FF typical TT]
set family_dates [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]

proc cell_libs {corner} {
    global lib_dir vt_flavours corner_tags family_dates
    set files {}
    foreach vt $vt_flavours {
        dict for {family date} $family_dates {
            lappend files $lib_dir/asap7sc7p5t_${family}_${vt}_[dict get $corner_tags $corner]_nldm_${date}.lib
        }
    }
    return $files
}

# SRAM macros of the design, wherever they sit
set design_srams {fakeram7_256x32 fakeram7_256x34}

# Macros of a level: SRAMs with their only (typical) Liberty view, and
# hardened blocks with a view for each corner.
set views_root build
if {[info exists ::env(VIEWS_ROOT)]} { set views_root $::env(VIEWS_ROOT) }

proc macro_libs {corner} {
    global lib_dir sram_masters blocks views_root
    set files {}
    foreach master $sram_masters { lappend files $lib_dir/$master.lib }
    foreach block $blocks { lappend files $views_root/$block/${block}_$corner.lib }
    return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# named cells
set tie_low_cell TIELOx1_ASAP7_75t_$primary_suffix
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_suffix
set buffer_cell BUFx2_ASAP7_75t_$primary_suffix
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix

# clock tree and repair
set clock_root_buffer BUFx12_ASAP7_75t_$primary_suffix
set clock_buffers [lmap size {4 8 12} { string cat BUFx${size}_ASAP7_75t_$primary_suffix }]
set setup_margin 10
# Hold is repaired 10 ps past the SDC, because flat timing across the
# hierarchy reads hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin 10
set hold_buffers HB*xp67_ASAP7_75t_*
# Clock gates whose enable has less slack than this before the tree lose
# their subtree (see cts.tcl): up to so many registers, this drive.
set late_enable_slack 170
set direct_gate_sizes {12 2 40 4}

# routing
set fill_cells {}
foreach vt $vt_flavours {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
    }
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Top frame: slices in two rows of four around the spine, with plain
# channels between them. The slice outline is sized from these.
set spine_height 85.0
set slice_channel 5.0
set top_margin 5.0

# level settings
source flow/$level.tcl

set macro_lefs {}
foreach master $sram_masters { lappend macro_lefs $platform_dir/lef/$master.lef }
foreach block $blocks { lappend macro_lefs $views_root/$block/$block.lef }

# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# by the hundred while it reads them.
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}

# Liberty for the chosen corners, then the database
proc read_views {checkpoint {corners slow}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [concat [cell_libs $corner] [macro_libs $corner]] { read_liberty -corner $corner $file }
        }
    } else {
        foreach file [concat [cell_libs $corners] [macro_libs $corners]] { read_liberty $file }
    }
    read_db $checkpoint
}

# A constraint that matches nothing only warns in OpenSTA. We collect every
# warning raised while the SDC is read and stop on the first file that has one.
proc read_constraints {{mode func}} {
    global mode_constraints blocks
    if {[llength $blocks]} { set ::slices_stitched 1 }
    set ::constraint_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_quiet
    proc ::sta::sta_warn {id message} {
        lappend ::constraint_warnings "STA-[format %04d $id] $message"
        ::sta::sta_warn_quiet $id $message
    }
    set failed [catch {read_sdc [dict get $mode_constraints $mode]} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_quiet ::sta::sta_warn
    if {$failed} {
        error "constraints of mode $mode: $result"
    }
    if {[llength $::constraint_warnings]} {
        error "constraints of mode $mode: [join $::constraint_warnings {; }]"
    }
}

# Test controls: the ports in test_controls and the nets in
# test_control_nets, held at 0 by case analysis in the functional SDC.
# Repair leaves a constant net alone, so they are released for every repair
# of slews and hold and held again for setup, which would leave a control
# such as the BIST select as one small driver across the die.
proc test_control_pins {} {
    global test_controls test_control_nets
    set pins {}
    foreach port $test_controls { lappend pins [get_ports $port] }
    foreach net $test_control_nets {
        lappend pins [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    }
    return $pins
}

proc release_test_controls {} {
    foreach pins [test_control_pins] { unset_case_analysis $pins }
}

proc hold_test_controls {} {
    foreach pins [test_control_pins] { set_case_analysis 0 $pins }
}

# every endpoint constrained, every input and output budgeted
proc check_constraints {} {
    global unconstrained_allowed
    set problems {}
    foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set items [lrange $problem 1 end]
        if {[string match "*unconstrained endpoint*" [lindex $problem 0]]} {
            foreach pattern $unconstrained_allowed {
                set items [lsearch -all -inline -not -glob $items $pattern]
            }
            if {![llength $items]} continue
        }
        lappend problems [list [lindex $problem 0] {*}$items]
    }
    foreach problem $problems {
        puts "[lindex $problem 0]"
        foreach item [lrange $problem 1 20] { puts "  $item" }
    }
    if {[llength $problems]} {
        error "check_setup found [llength $problems] kinds of problem"
    }
    puts "check_setup: clean"
}

# macros inside the core, on the grid, apart and fixed
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { error "macro $name is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# every supply pin on a supply net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
    }
    puts "supplies: every supply pin connected"
}

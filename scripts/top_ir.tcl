# Top static drop from bump to slice pin, each slice's power spread over its supply straps

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "top_ir: FAIL $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set odb_file [setting TOP_IR_ODB build/vbc_top/final.odb]
set power_table [setting TOP_IR_POWER build/signoff/vbc_top/power/instances.tsv]
set power_report [setting TOP_IR_REPORT build/signoff/vbc_top/report.json]
set slice_liberty [setting TOP_IR_SLICE_LIBERTY build/vbc_slice/vbc_slice_typical.lib]
set config [setting TOP_IR_CONFIG signoff/vbc_top.toml]
set limits [setting TOP_IR_LIMITS signoff/vbc_top.limits.toml]
set out_dir [setting TOP_IR_OUT build/top_ir]
set slice_scale [setting TOP_IR_SLICE_SCALE 1.0]
set rails {VDD VSS}

if {![string is double -strict $slice_scale] || $slice_scale <= 0} { fail "bad TOP_IR_SLICE_SCALE $slice_scale" }
file mkdir $out_dir

# limit and supply
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} [read_file $limits] -> limit_pct]} {
    fail "no ir_drop_pct in $limits"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} [read_file $slice_liberty] -> supply]} {
    fail "no nom_voltage in $slice_liberty"
}
puts "top_ir: supply $supply V, limit $limit_pct%, slice power x$slice_scale"

# Bump feed points, one ["M9", x, y] entry a line under sources.NET. Any
# other line inside a list is an error, so that a changed format is noticed.
set sources [dict create]
set current_rail ""
foreach line [split [read_file $config] "\n"] {
    if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> current_rail]} continue
    if {$current_rail eq ""} continue
    if {[regexp {^\s*\]\s*$} $line]} {
        set current_rail ""
    } elseif {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
        dict lappend sources $current_rail [list $layer $x $y]
    } else {
        fail "unparsed line in sources.$current_rail of $config: $line"
    }
}
foreach rail $rails {
    if {![dict exists $sources $rail]} { fail "no sources.$rail in $config" }
}

# scratch copy of the top, never written back
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The kit's RC table stops at M7 and V8, so M8 and M9 take the sheet
# resistance of the layer below, as in the sign-off run.
set previous [dict create ROUTING 0 CUT 0]
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type ni {ROUTING CUT}} continue
    set ohms [$layer getResistance]
    if {$ohms == 0 && [dict get $previous $type] > 0} {
        set ohms [dict get $previous $type]
        $layer setResistance $ohms
        puts "top_ir: [$layer getName] has no resistance, takes $ohms ohm from the layer below"
    }
    dict set previous $type $ohms
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# power of the top's own instances
set instance_watts [dict create]
set lines [split [string trimright [read_file $power_table] "\n"] "\n"]
set header [split [lindex $lines 0] "\t"]
set name_column [lsearch -exact $header instance]
set watts_column [lsearch -exact $header total_w]
if {$name_column < 0 || $watts_column < 0} { fail "no instance and total_w columns in $power_table" }
foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    set watts [lindex $fields $watts_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $watts]} {
        fail "unparsed line in $power_table: $line"
    }
    dict set instance_watts [lindex $fields $name_column] $watts
}

set slices {}
set matched 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $instance_watts $name]} continue
    incr matched
    set watts [dict get $instance_watts $name]
    if {$watts > 0} { psm::set_inst_power $inst [sta::cmd_scene] $watts }
}
set unmatched [expr {[dict size $instance_watts] - $matched - [llength $slices]}]
if {$unmatched > 0} { fail "$unmatched instances of $power_table are not in $odb_file" }
if {![llength $slices]} { fail "no hardened slice in $odb_file" }
puts "top_ir: $matched top instances with their power, [llength $slices] slices"

# The power run counts the slices as macros, all alike.
if {![regexp {"macro_power_mw":\s*([-0-9.eE+]+)} [read_file $power_report] -> macro_mw] || $macro_mw <= 0} {
    fail "no macro_power_mw in $power_report"
}
set slice_watts [dict create]
foreach inst $slices {
    dict set slice_watts $inst [expr {$macro_mw * 1e-3 / [llength $slices] * $slice_scale}]
}
puts [format "top_ir: %d slices at %.2f mW each" [llength $slices] [expr {$macro_mw / [llength $slices] * $slice_scale}]]

# supply straps of a placed slice in top coordinates
proc strap_boxes {inst rail} {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set straps {}
    foreach pin [[$master findMTerm $rail] getMPins] {
        foreach shape [$pin getGeometry] {
            set x0 [$shape xMin]
            set x1 [$shape xMax]
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            switch $orient {
                R0 {}
                MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                R180 {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                default { fail "slice [$inst getName] has orientation $orient" }
            }
            lappend straps [list [[$shape getTechLayer] getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        }
    }
    return $straps
}

# plain boxes of a net on one layer
proc layer_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    return $boxes
}

# Each M6 strap of a slice is cut into tiles, one for every M7 strap of
# the rail that crosses it, with tile edges halfway between the M7
# straps. The solver feeds an instance at nodes of its own choosing, so a
# tile holds a single strap piece to keep its current beside its own V6
# cuts. The slice's power is shared by strap length.
set m7_boxes [dict create]
foreach rail $rails { dict set m7_boxes $rail [layer_boxes [$block findNet $rail] M7] }
set tiles {}
set shapes [dict create]
foreach inst $slices {
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    foreach rail $rails {
        set rail_straps [strap_boxes $inst $rail]
        set length 0
        foreach strap $rail_straps { incr length [expr {[lindex $strap 3] - [lindex $strap 1]}] }
        foreach strap $rail_straps {
            lassign $strap layer left bottom right top
            set columns {}
            foreach m7 [dict get $m7_boxes $rail] {
                lassign $m7 x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                if {$x <= $left || $x >= $right || $y1 < $top || $y0 > $bottom} continue
                lappend columns $x
            }
            set columns [lsort -integer -unique $columns]
            if {[llength $columns] < 2} { fail "$name: only [llength $columns] M7 straps of $rail cross its strap at y $bottom" }

            set edges [list $left]
            foreach x [lrange $columns 0 end-1] next [lrange $columns 1 end] { lappend edges [expr {($x + $next) / 2}] }
            lappend edges $right
            foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
                set shape [list $rail $layer [expr {$x1 - $x0}] [expr {$top - $bottom}]]
                if {![dict exists $shapes $shape]} { dict set shapes $shape top_ir_load_[dict size $shapes] }
                lappend tiles [list ${name}_${rail}_[llength $tiles] [dict get $shapes $shape] $rail $x0 $bottom \
                    [expr {[dict get $slice_watts $inst] * ($x1 - $x0) / double($length)}]]
            }
        }
    }
}

# Tile abstracts go in through LEF, because masters made directly in
# the database stay unknown to the timing network that the solver asks
# for instance power.
set lef $out_dir/loads.lef
set channel [open $lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {shape master} $shapes {
    lassign $shape rail layer width height
    set size [format "%.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    puts $channel "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [join $size { BY }] ;"
    puts $channel "  PIN $rail\n    DIRECTION INOUT ;\n    USE [expr {$rail eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $channel "    PORT\n      LAYER $layer ;\n        RECT 0 0 $size ;\n    END\n  END $rail\nEND $master"
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $lef

foreach inst $slices { odb::dbInst_destroy $inst }
foreach tile $tiles {
    lassign $tile name master rail x y watts
    set load [odb::dbInst_create $block [$db findMaster $master] top_ir_$name]
    $load setLocation $x $y
    $load setPlacementStatus FIRM
    [$load findITerm $rail] connect [$block findNet $rail]
    psm::set_inst_power $load [sta::cmd_scene] $watts
}
puts "top_ir: slices replaced by [llength $tiles] loads of [dict size $shapes] shapes"

# solve and judge each rail
set failed 0
foreach rail $rails {
    set net [$block findNet $rail]
    set vsrc $out_dir/$rail.vsrc
    set channel [open $vsrc w]
    set source_boxes [dict create]
    foreach source [dict get $sources $rail] {
        lassign $source layer x y
        if {![dict exists $source_boxes $layer]} { dict set source_boxes $layer [layer_boxes $net $layer] }
        set width 0
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        foreach box [dict get $source_boxes $layer] {
            lassign $box x0 y0 x1 y1
            if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
        }
        if {$width == 0} { fail "$rail source ($x, $y) is not on a $layer strap of $rail" }
        puts $channel [format "%.4f,%.4f,%.4f,%.4f" $x $y [expr {double($width) / $dbu}] [expr {$rail eq "VDD" ? $supply : 0.0}]]
    }
    close $channel

    if {[catch {
        tee -variable report [list analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $out_dir/$rail.voltage.csv \
            -enable_em -em_outfile $out_dir/$rail.current.csv]
    } message]} { fail "$rail: analyze_power_grid: $message" }
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $report -> drop] || ![regexp {Total power\s*:\s*([-0-9.eE+]+)} $report -> total]} {
        fail "$rail: no IR report from analyze_power_grid"
    }
    if {$total <= 0} { fail "$rail: solved with no power" }

    # worst terminal and its place
    set worst_drop -1
    set worst_place ""
    set channel [open $out_dir/$rail.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {![string is double -strict $volts]} { fail "unparsed line in $rail.voltage.csv: $line" }
        set node_drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
        if {$node_drop > $worst_drop} {
            set worst_drop $node_drop
            set worst_place "$instance/$terminal $layer ($x, $y)"
        }
    }
    close $channel

    # largest V6 and M6 currents, to see how the load enters the straps
    set largest [dict create V6 {0 ""} M6 {0 ""}]
    set channel [open $out_dir/$rail.current.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        if {![string is double -strict $amps]} { fail "unparsed line in $rail.current.csv: $line" }
        if {$layer0 eq "M6" && $layer1 eq "M7"} {
            set kind V6
        } elseif {$layer0 eq "M6" && $layer1 eq "M6"} {
            set kind M6
        } else continue
        if {$amps > [lindex [dict get $largest $kind] 0]} { dict set largest $kind [list $amps "($x0, $y0)"] }
    }
    close $channel

    # The solver's report keeps three digits, so the exact terminal figure
    # is judged wherever it is the larger.
    set worst [expr {max($drop, $worst_drop)}]
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "top_ir: %s power %.1f mW, worst drop %.2f mV (%.2f%%), limit %.2f%% %s" \
        $rail [expr {$total * 1e3}] [expr {$worst * 1e3}] $pct $limit_pct $verdict]
    puts [format "top_ir: %s worst terminal %.2f mV at %s, solver's worst node %.3g mV" \
        $rail [expr {$worst_drop * 1e3}] $worst_place [expr {$drop * 1e3}]]
    foreach kind {V6 M6} {
        lassign [dict get $largest $kind] amps place
        puts [format "top_ir: %s largest %s current %.3f mA at %s" $rail $kind [expr {$amps * 1e3}] $place]
    }
}

if {$failed} {
    puts "top_ir: FAIL"
    exit 1
}
puts "top_ir: PASS"

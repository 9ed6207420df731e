# Yosys synthesis at the slow corner

yosys -import
source flow/common.tcl

if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
    set rtl_files $::env(RTL_FILES)
}

# Kit cells and SRAMs as black boxes. The top reads the SRAMs too, because
# the slice's RTL is elaborated before it is made a black box.
set sram_libs [lmap master $design_srams {string cat $lib_dir/$master.lib}]
foreach file [concat [cell_libs slow] $sram_libs] {
    read_liberty -lib -overwrite $file
}

# elaborate
set slang_args [list --top $top --blackboxed-module vbc_clock_gate]
foreach module $black_boxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# clock gates onto the ICG cell before anything is flattened
techmap -map flow/clock_gate.v
hierarchy -top $top

# The slice's local parameters come with its black-box instances and would
# be written as overrides, which the hardened slice does not take.
foreach module $black_boxes {
    set cells [tee -q -s result.string dump $top/t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name $top/t:$module
    }
}

# assertions are for simulation
chformal -remove
delete {t:$print}

# generic synthesis, flat
synth -top $top -flatten -noabc
opt_clean -purge

# Registers take the name of the wire they drive, so that the netlist keeps
# the RTL's register names for equivalence and scan ordering.
splitnets
yosys rename -wire t:$*DFF*

# flops onto the kit's cells with a scan twin
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_SS_nldm_220123.lib \
    {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt
setundef -zero

# logic mapping for delay
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -D $clock_period_ps -constr $constraint_file]
foreach file [cell_libs slow] { lappend abc_args -liberty $file }
foreach cell $dont_use_cells { lappend abc_args -dont_use $cell }
abc {*}$abc_args

# clean-up and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf {*}$buffer_cell A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# cell count and threshold mix
set report $build_dir/synth_stat.txt
tee -q -o $report stat {*}[concat {*}[lmap file [concat [cell_libs slow] $sram_libs] {list -liberty $file}]]
proc count_cells {pattern} {
    return [lindex [tee -q -s result.string select -count $::top/t:$pattern] 0]
}
set total [count_cells *]
set buffers_ties [expr {[count_cells BUF*] + [count_cells TIE*] + [count_cells HB*]}]
set macros [expr {[count_cells fakeram*] + [count_cells vbc_slice]}]
set channel [open $report a]
puts $channel "cells_total $total"
puts $channel "cells_without_buffers_ties [expr {$total - $buffers_ties}]"
puts $channel "macros $macros"
foreach vt {LVT RVT SLVT} {
    set count [count_cells *_ASAP7_75t_[dict get $vt_suffix $vt]]
    puts $channel [format "share_%s %.1f%%" $vt [expr {100.0 * $count / max(1, $total - $macros)}]]
}
close $channel

# Hardened blocks' clock insertion, from their slow Liberty views

# mean of the shortest and longest clock-tree paths inside the block
proc block_insertion {} {
    set channel [open [lindex [macro_libs slow] end]]
    set text [read $channel]
    close $channel
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
    foreach type {min max} {
        if {![regexp $type$pattern $text -> path_$type]} {
            error "no ${type}_clock_tree_path in the block's slow view"
        }
    }
    return [expr {($path_min + $path_max) / 2.0}]
}

# Well taps and end caps

source flow/common.tcl
read_db $build_dir/4_place_pins.odb

# Rows are cut a halo away from each macro. The kit's tap cell also serves
# as the end cap, so every row segment, the short ones in the macro
# channels included, ends in a tap.
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $build_dir/5_tapcell.odb

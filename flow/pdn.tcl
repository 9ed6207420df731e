# Power grid

source flow/common.tcl
read_db $build_dir/5_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

switch $level {
    vbc_slice {
        # Rails on M1 and M2, M5 and M6 straps, and the M6 straps brought
        # out as the slice's supply pins for the top's M7 straps.
        define_pdn_grid -name core -voltage_domains CORE -pins M6
        add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
        add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

        # The rows between macro pairs are only 6.5 um wide. At a 2.7 um
        # pitch every such channel gets at least two M5 straps of each net
        # (at 5.4 some had one, fed from one end) and every macro three.
        # The offset keeps the straps off the channels' row ends, where
        # pdngen drops a via stack that does not fit.
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.1
        add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
        add_pdn_connect -grid core -layers {M1 M2}
        add_pdn_connect -grid core -layers {M2 M5}
        add_pdn_connect -grid core -layers {M5 M6}

        # SRAM supply pins are M4 bars, picked up by the M5 straps above them.
        define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
            -halo [lrepeat 4 $macro_halo]
        add_pdn_connect -grid sram -layers {M4 M5}
    }
    vbc_top {
        # Spine rails and straps as in a slice, M7 straps over everything to
        # reach the slices' M6 straps, and an M8/M9 mesh under the 50 um bump
        # array. V6 and V8 cuts get a pitch of their own, because the default
        # arrays break the kit's via spacing.
        define_pdn_grid -name core -voltage_domains CORE -pins M9
        add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
        add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
        add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
        add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

        # M8 and M9 carry only supply, so their straps take the kit's largest
        # width (2 um) and a VDD/VSS pair every 8 um. Straps this wide need
        # 1 um to their neighbours, and at this pitch every 16 um pad covers
        # two straps of its own rail wherever it lands.
        add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 8.0 -offset 3.0
        add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 8.0 -offset 3.0
        add_pdn_connect -grid core -layers {M1 M2}
        add_pdn_connect -grid core -layers {M2 M5}
        add_pdn_connect -grid core -layers {M5 M6}
        add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
        add_pdn_connect -grid core -layers {M7 M8}
        add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

        # slice supply pins are M6 straps, picked up by the M7 straps
        define_pdn_grid -name slices -voltage_domains CORE -macro -cells $blocks \
            -halo [lrepeat 4 $macro_halo]
        add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
    }
}

pdngen
check_supplies

write_db $build_dir/6_pdn.odb

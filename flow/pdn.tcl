# Power grid

# connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# The block's supply pins are its M9 straps, where the chip's power layers
# join it. Signals stay on M1 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# follow-pin rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps over the cells
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0

# M8 and M9 carry no signals, so each rail takes 29% of both layers. The
# current from each bump spreads sideways on these two, and they are no
# thicker than M7.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.0

# Vias. Stock via arrays between M6 and M7 and between M8 and M9 stand too
# close for the kit's spacing rules, so their cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps cross the macros' M4 supply pins and reach the
# core grid's M6. The FIFO and the line buffers draw 20 to 50 W/mm2 by
# their typical-only views, so the straps are twice as dense as over the
# cells.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
define_pdn_grid -macro -cells $macro_masters -name macros -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

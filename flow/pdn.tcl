# Kumasi-TSQ power grid

source [file join [file dirname [info script]] load.tcl]
open_stage pins

# Connect the supply pins of cells, taps and macros
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails on M1 and M2, straps on M5 and M6, and the M8 and M9 mesh that carries the block pins.
# M6 and M8 run the same way, so sparse M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} strap [list $m5_strap $m6_strap $m7_strap $m8_strap $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the via cuts from M6 up, where the default arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Give the macros dense M5 and M6 straps of their own, which drop to their M4 supply pins. A macro
# draws several times the current of the same area of cells, and the core straps alone left the
# small counter macros with most of the block's drop.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
foreach layer {M5 M6} strap [list $macro_m5_strap $macro_m6_strap] {
    add_pdn_stripe -grid macros -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $upper_cut_pitch

pdngen

check_supplies

save_stage pdn

# Kumasi-TSQ layout picture

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw the macros and the routing without the supply grid, which would cover everything else
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

# Kumasi-TSQ pin placement

source [file join [file dirname [info script]] load.tcl]
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc ports_named {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# Cluster the packet pins about mid-height on the west edge, to keep the packet tree short
set span [format "%.3f-%.3f" [expr {$middle - $west_pin_span / 2}] [expr {$middle + $west_pin_span / 2}]]
set_io_pin_constraint -pin_names [ports_named $west_pins] -region left:$span

# Cluster the link pins and the forwarded clock likewise on the east edge
set span [format "%.3f-%.3f" [expr {$middle - $east_pin_span / 2}] [expr {$middle + $east_pin_span / 2}]]
set_io_pin_constraint -pin_names [ports_named $east_pins] -region right:$span

# Put the ring on the north edge, and the clock, resets, divider sync and test pins on the south
set_io_pin_constraint -pin_names [ports_named $north_pins] -region top:*
set_io_pin_constraint -pin_names [ports_named $south_pins] -region bottom:*

# Check that every port has its edge
set sided [llength [get_ports [concat $west_pins $east_pins $north_pins $south_pins]]]
if {$sided != [llength [get_ports *]]} {
    error "$sided of [llength [get_ports *]] ports are given an edge"
}

place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layers

save_stage pins

# Kumasi-TSQ pin placement

source [file join [file dirname [info script]] load.tcl]
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc copy_pins {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
    set copied {}
    foreach {match name layer left bottom right top x y} [regexp -all -inline -- $pattern $section] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $path is no port of this design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] \
            [expr {$x + $right}] [expr {$y + $top}]
        $bpin setPlacementStatus PLACED
        lappend copied $name
    }
    set ports [lsort [ports_named *]]
    if {[lsort $copied] ne $ports} {
        error "[llength $copied] pins copied from $path, for [llength $ports] ports"
    }
    puts "flow: [llength $copied] pins copied from $path"
}

proc ports_named {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# Cluster the packet pins about mid-height on the west edge, to keep the packet tree short
set span [format "%.3f-%.3f" [expr {$middle - $west_pin_span / 2}] [expr {$middle + $west_pin_span / 2}]]
set_io_pin_constraint -pin_names [ports_named $west_pins] -region left:$span

# Cluster the link pins and the forwarded clock likewise on the east edge
set span [format "%.3f-%.3f" [expr {$middle - $east_pin_span / 2}] [expr {$middle + $east_pin_span / 2}]]
set_io_pin_constraint -pin_names [ports_named $east_pins] -region right:$span

# Keep each bus in bit order from south to north, so that the neighbours can route straight to it.
# The forwarded link clock sits between the response and request buses.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set east_order [concat [bus_bits lnk_rx_word 128] lnk_rx_valid clk_link_out lnk_tx_valid [bus_bits lnk_tx_word 384]]
set_io_pin_constraint -group -order -pin_names $east_order
set west_order [concat [bus_bits pkt_res_data 224] pkt_res_valid pkt_res_ready pkt_desc_ready pkt_desc_valid \
    [bus_bits pkt_desc_profile 6] [bus_bits pkt_desc_id 24] [bus_bits pkt_desc_fields 512]]
set_io_pin_constraint -group -order -pin_names $west_order

# Put the ring on the north edge, and the clock, resets, divider sync and test pins on the south.
# The two clock pins sit at the middle of their edges, straight below and above the clock root at
# the die centre, so that their trunks are as short as the die allows.
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set span [format "%.3f-%.3f" [expr {$centre - $centre_pin_span / 2}] [expr {$centre + $centre_pin_span / 2}]]
set_io_pin_constraint -pin_names clk_core -region bottom:$span
set_io_pin_constraint -pin_names clk_ring -region top:$span
set_io_pin_constraint -pin_names [ports_named [lsearch -all -inline -not -exact $north_pins clk_ring]] -region top:*
set_io_pin_constraint -pin_names [ports_named [lsearch -all -inline -not -exact $south_pins clk_core]] -region bottom:*

# Check that every port has its edge
set sided [llength [get_ports [concat $west_pins $east_pins $north_pins $south_pins]]]
if {$sided != [llength [get_ports *]]} {
    error "$sided of [llength [get_ports *]] ports are given an edge"
}

# A speed grade that takes another grade's place copies every signal pin from that grade's layout
# instead, shape for shape, because the pin placer's answer follows the netlist.
if {[info exists pins_from_def]} {
    copy_pins $pins_from_def
} else {
    place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layers
}

save_stage pins

# Kumasi-TSQ scan flop swap

source [file join [file dirname [info script]] load.tcl]
open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# A divider flop drives a clock mux. It keeps its plain cell, whose clock-to-output the core
# clock's delay cell matches, and stays out of the chains.
proc drives_clock_mux {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[regexp {^u_clocks/u_\w+_mux/u_cell$} [string map {\\/ /} [[$iterm getInst] getName]]]} {
            return 1
        }
    }
    return 0
}

# Replace each other plain flop by the scan flop of the same drive and Vt. Both have only QN, so
# the data keeps its polarity. The scan input is left open until the chains are stitched by location.
set flops {}
set dividers 0
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    if {[drives_clock_mux $inst]} {
        incr dividers
    } else {
        lappend flops $inst
    }
}
puts "flow: $dividers divider flops keep their plain cells"
set swapped 0
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> plain vt]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }
    if {![dict exists $scan_flop_map $plain]} {
        error "no scan flop is given for $plain"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} net $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "flow: swapped $swapped flops for scan flops"

global_connect

save_stage scan_swap

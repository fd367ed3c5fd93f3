# Kumasi-TSQ placement

source [file join [file dirname [info script]] load.tcl]
open_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density

# Move the cells that a setting ties to a pin into the row next to it, before the scan chains are
# ordered by location. The placer pulls a reset synchronizer's first stage towards its fan-out,
# but its input has only what one core period leaves after the input delay and the clock's mean
# arrival. The detailed placement below makes the spot legal.
if {[info exists cells_at_pins]} {
    set core [$block getCoreArea]
    foreach {pin pattern} $cells_at_pins {
        set bterm [$block findBTerm $pin]
        set insts [lmap cell [get_cells $pattern] { $block findInst [get_full_name $cell] }]
        if {$bterm eq "NULL" || [llength $insts] != 1} {
            error "cells_at_pins: $pin and $pattern name [llength $insts] cells"
        }
        set inst [lindex $insts 0]
        lassign [$bterm getFirstPinLocation] found x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
        $inst setLocation $x $y
        puts "flow: [$inst getName] moved next to pin $pin"

        # Remove any buffer that the placer put between the pin and the moved cell, far from both,
        # so that the port buffering below puts its buffer at the pin
        set net [$bterm getNet]
        set buffers {}
        while {[llength $buffers] < 8} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            lappend buffers $next
            set net [[$next findITerm Y] getNet]
        }
        if {[llength $buffers]} {
            set names [lmap buffer $buffers { $buffer getName }]
            remove_buffers {*}[get_cells $names]
            puts "flow: removed [llength $buffers] buffers between pin $pin and its cell ($names)"
        }
    }
}

# Put groups of spare gates on a regular grid over the standard-cell area, for metal-only changes.
# A grid point whose group would touch a macro or its halo gets none. The gates' inputs are tied
# low by the group's own tie cell, and the cells and the tie net are kept out of timing repair.
if {[info exists spare_group]} {
    set core [$block getCoreArea]
    lassign $spare_pitch pitch_x pitch_y
    set step_x [expr {int(round($pitch_x * $dbu))}]
    set step_y [expr {int(round($pitch_y * $dbu))}]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set masters [lmap name [concat $spare_tie $spare_group] { [ord::get_db] findMaster $name }]
    if {"NULL" in $masters} {
        error "spare_group or spare_tie names a cell that the kit does not have"
    }
    set group_width 0
    foreach master $masters {
        incr group_width [$master getWidth]
    }
    set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]
    set spare_report [open $run_dir/spares.rpt w]
    puts $spare_report "spare group: [concat $spare_tie $spare_group]"
    puts $spare_report [format "grid pitch: %.2f x %.2f um, from the core's south-west corner" $pitch_x $pitch_y]
    set groups 0
    set skipped 0
    for {set column 0} {[$core xMin] + ($column + 1) * $step_x <= [$core xMax]} {incr column} {
        for {set row 0} {[$core yMin] + ($row + 1) * $step_y <= [$core yMax]} {incr row} {
            set left [expr {[$core xMin] + $column * $step_x + ($step_x - $group_width) / 2}]
            set bottom [expr {[$core yMin] + $row * $step_y + $step_y / 2}]
            set bottom [expr {$bottom - ($bottom - [$core yMin]) % $row_height}]
            set right [expr {$left + $group_width}]
            set top [expr {$bottom + $row_height}]
            set clear 1
            foreach box $keepouts {
                if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                incr skipped
                continue
            }

            # Create the group side by side in one row, the tie cell first
            set prefix spare_${column}_${row}
            set tie_net [odb::dbNet_create $block ${prefix}_tie]
            set x $left
            foreach master $masters {
                set kind [lindex [split [$master getName] _] 0]
                set inst [odb::dbInst_create $block $master ${prefix}_$kind]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ne "SIGNAL"} continue
                    set iterm [$inst findITerm [$mterm getName]]
                    if {$master eq [lindex $masters 0] && [$mterm getIoType] eq "OUTPUT"} {
                        $iterm connect $tie_net
                    } elseif {$master ne [lindex $masters 0] && [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
                $inst setLocation $x $bottom
                $inst setPlacementStatus PLACED
                $inst setDoNotTouch 1
                incr x [$master getWidth]
            }
            $tie_net setDoNotTouch 1
            puts $spare_report [format "group %s at %.3f %.3f um" $prefix [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
            incr groups
        }
    }
    puts $spare_report "groups: $groups, cells: [expr {$groups * [llength $masters]}], grid points without a group: $skipped"
    close $spare_report
    puts "flow: $groups spare groups of [llength $masters] cells on a $pitch_x x $pitch_y um grid, $skipped grid points blocked"
}

# Find the flop inputs that a net reaches, through buffers and inverters
proc flop_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[flop_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# A synchronizer's first stage drives nothing but the next flop's data input. No chain may end on
# one, or its possibly metastable value would leave the block on a scan output.
proc feeds_only_a_flop {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads [flop_loads $net]
    expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order the scan flops by location into balanced chains, one vertical slab of the core each. A chain
# runs north along the west half of its slab and back south along the east half, so that it starts
# and ends near its pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set slab [lrange $flops $first $last]
    set half [expr {[llength $slab] / 2}]
    set north [lsort -real -index 2 [lrange $slab 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 2 [lrange $slab $half end]]
    set order [lmap entry [concat $north $south] { lindex $entry 0 }]
    set end [expr {[llength $order] - 1}]
    while {[feeds_only_a_flop [lindex $order $end]]} {
        incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    lappend chains $order
}

# Give the slabs to the scan ports from west to east, by where each port pair sits
set pairs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan port pair $chain is missing"
    }
    lassign [$scan_in getFirstPinLocation] found in_x
    lassign [$scan_out getFirstPinLocation] found out_x
    lappend pairs [list $scan_in $scan_out [expr {$in_x + $out_x}]]
}
set pairs [lsort -integer -index 2 $pairs]

# Stitch each chain from its scan input to the gate in front of its scan output. The gate's chain
# input was tied low in the RTL until now, so its tie cell goes.
foreach pair $pairs order $chains {
    lassign $pair scan_in scan_out
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $net
        }
    }
    # Find the gate behind the port's buffer
    set gate ""
    set gate_net [$scan_out getNet]
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set gate_net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal] && [string match AND2* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "[$scan_out getName] is not driven by its scan output gate"
    }
    set chain_end [$gate findITerm A]
    set tied [$chain_end getNet]
    set ties {}
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        }
    }
    if {[llength $ties] != 1 || ![string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
        error "[$gate getName] chain input is not tied low by one tie cell"
    }
    $chain_end disconnect
    $chain_end connect $net

    # Remove the tie cell when the gate was its only load
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $tied
    }
    puts "flow: chain [$scan_in getName] to [$scan_out getName] through [$gate getName], [llength $order] flops"
}

# Buffer the ports, and repair slew, load and fanout. The nets of ports under case analysis are
# named for repair too, or scan_en would keep every scan flop as a load.
buffer_ports
repair_design -case_ports

detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage place
write_verilog -remove_cells [list $tap_cell] $run_dir/place.v

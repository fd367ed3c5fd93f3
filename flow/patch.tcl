# Kumasi-TSQ functional patch of a routed layout
#
# Starts from the finished database of the base release (base.odb in this run's folder) and the
# patch that scripts/eco_patch.py wrote from the two syntheses (patch_cells.tcl). The new gates and
# nets are created, each changed register input is moved onto its new cone, and the gates left
# without a load are swept. The new cells go into free sites with every base cell locked, only the
# nets whose pins changed are routed again, and the result is saved as this run's route stage, from
# which the ECO and finish stages of the flow go on.

source [file join [file dirname [info script]] corners.tcl]
open_scenes base
set block [ord::get_db_block]
set db [ord::get_db]

# Every base cell, its master and its place, and every net's pins, to find what the patch changes
proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }]]
    }
    return $pins
}

# The base has fill in every free site. Take it out; the finish stage fills the rows again, and a
# filler's name gives its row and site, so fill away from the patch comes back unchanged.
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "flow: took out $fillers fill cells"

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before [net_pins]

# Start incremental global routing before the netlist changes, so that the router follows them
global_route -start_incremental

# Procedures that the written patch calls
set new_cells {}
proc eco_create_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    odb::dbNet_create $block $name
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name in the layout"
    }
    return $net
}

proc eco_create_cell {name master_name pins} {
    global block db new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "patch: cell $name could not be made"
    }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: $master_name has no pin $pin"
        }
        $iterm connect [find_net $net_name]
    }
    lappend new_cells $inst
}

# Nets whose driver may have lost its last load
set orphans {}
proc eco_move_pin {inst_name pin net_name} {
    global block orphans
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no cell $inst_name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend orphans $old
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
}

# A register that changes clock takes the clock leaf of the nearest register that has that clock
proc eco_move_clock {inst_name pin peers} {
    global block orphans
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no cell $inst_name in the layout"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach peer_name $peers {
        set peer [$block findInst $peer_name]
        if {$peer eq "NULL"} {
            error "patch: no cell $peer_name in the layout"
        }
        lassign [$peer getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $peer
        }
    }
    set net [[$best findITerm $pin] getNet]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "flow: $inst_name/$pin moves from clock net [$old getName] to [$net getName] of [$best getName],\
          [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

source $run_dir/patch_cells.tcl
puts "flow: the patch adds [llength $new_cells] cells"

# Sweep the gates that no longer drive anything: a cell none of whose outputs has a load or a port
# goes, and the nets at its inputs are looked at in turn. Registers, macros, clock gates and the
# clock tree stay.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
set work $orphans
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[has_load $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeram|TAP)} $master] || [[$driver getMaster] isBlock]} continue
    if {[$net getSigType] eq "CLOCK"} continue
    set outputs_free 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
            set outputs_free 0
        }
    }
    if {!$outputs_free} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed_cells [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    lappend work {*}$inputs
}
# Nets left with no pin at all go too
set removed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "flow: swept [llength $removed_cells] cells without a load and $removed_nets empty nets"
set channel [open $run_dir/patch_removed.txt w]
foreach cell $removed_cells {
    puts $channel [join $cell " "]
}
close $channel

# Start each new cell at the mean place of the placed cells and pins on its nets. Cells that
# reach only other new cells take their places on a second and third pass.
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
        return {}
    }
    return [$inst getLocation]
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        if {[$inst isPlaced]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set place [pin_place $other]
                if {[llength $place]} {
                    lappend xs [lindex $place 0]
                    lappend ys [lindex $place 1]
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found bx by
                if {$found} {
                    lappend xs $bx
                    lappend ys $by
                }
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "patch: [$inst getName] has no placed neighbour"
    }
}

# Legalize the new cells with every base cell locked, then give the base cells their status back
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Check that no base cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    if {[lindex [dict get $base_cells $name] 1] ne [$inst getLocation]} {
        puts "flow: base cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "patch: $moved base cells moved"
}

# Take the wires off every net whose pins changed, and route only those nets again
set after [net_pins]
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
set channel [open $run_dir/patch_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
puts "flow: [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1
global_connect
set violations [routing_violations $run_dir/route_drc.rpt]
puts "flow: $violations routing violations after the patch"
if {$violations > 0} {
    save_stage patch_unclosed
    error "the patch left $violations routing violations, listed in route_drc.rpt"
}

# Save as this run's routing stage, extract, and time it
save_stage route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/route.spef
read_spef $run_dir/route.spef
report_scenes $run_dir/route_timing.rpt

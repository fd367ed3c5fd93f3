# Kumasi-TSQ timing ECO

source [file join [file dirname [info script]] corners.tcl]
open_scenes route
set block [ord::get_db_block]

# Time the routed layout on sign-off parasitics where they are given, else on those that the
# routing stage extracted. Extraction here would drop the router's patches from the database.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach {corner file} {slow SS.spef fast FF.spef} {
    set spef [expr {$spef_dir eq "" ? "$run_dir/route.spef" : "$spef_dir/$file"}]
    if {![file exists $spef]} {
        error "no parasitics in $spef"
    }
    foreach mode {func scan} {
        read_spef -corner ${mode}_$corner $spef
    }
}
puts "flow: timed on [expr {$spef_dir eq "" ? "$run_dir/route.spef" : "the parasitics in $spef_dir"}]"
report_scenes $run_dir/eco_before_timing.rpt

# Note where every net's pins are, so that the nets that repair touches can be found after it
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

# Repair only where setup, hold, slew or load still fails
set failing 0
foreach {delay margin} [list max $eco_setup_margin min $eco_hold_margin] {
    incr failing [llength [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]]
}
lift_scan_enable_case
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
reread_constraints
puts "flow: $failing endpoints and $electrical slew or load limits fail before the ECO"
incr failing $electrical
if {$failing > 0} {
    set before [net_pins]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    # Repair with the cells held, so that only new and resized cells move
    global_route -start_incremental
    lift_scan_enable_case
    repair_design -case_ports -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
    reread_constraints
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    set_dont_use $dont_use_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Take the wires off every net whose pins changed or moved, and route those nets again
    set after [net_pins]
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "flow: $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $run_dir/eco_drc.rpt -verbose 1
    global_connect
    check_placement -verbose
}
set violations [routing_violations $run_dir/eco_drc.rpt]

# Where the incremental route leaves markers, route every net again from the global routes with the
# next seeds, as the routing stage does
foreach seed [lrange $route_seeds 1 end] {
    if {$violations == 0} break
    puts "flow: $violations routing violations left, routing again with seed $seed"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $run_dir/eco_drc.rpt -verbose 1 -or_seed $seed
    set violations [routing_violations $run_dir/eco_drc.rpt]
}
puts "flow: $violations routing violations after the ECO"
if {$violations > 0} {
    save_stage eco_unclosed
    error "the ECO left $violations routing violations, listed in eco_drc.rpt"
}

# Swap SLVT logic back to LVT wherever the slack through it allows, in a grade that lets the repair
# use SLVT on data paths. Each swap is kept only if every path through the cell still has the
# margin, so SLVT stays on the setup-critical paths alone. The cells keep their footprint and pins,
# so no wire changes.
if {[info exists slvt_recovery]} {
    lassign $slvt_recovery from_slack keep_slack
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} lvt_master]} continue
        set lvt [get_lib_cells -quiet */$lvt_master]
        set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        if {$lvt eq "" || $outputs eq "" || [llength [lsearch -all [lmap pin $outputs { sta::is_clock $pin }] 1]]} continue
        set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
        if {$slack < $from_slack} continue
        set cell [get_cells [$inst getName]]
        set old [get_lib_cells */$master]
        replace_cell $cell $lvt
        set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
        if {$slack < $keep_slack} {
            replace_cell $cell $old
            incr kept
        } else {
            incr swapped
        }
    }
    puts "flow: $swapped SLVT cells swapped to LVT, $kept kept after a trial swap"
    report_scenes $run_dir/eco_recovered_timing.rpt
}

# Save before extraction, which drops the router's patches from the database
save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/eco.spef
read_spef $run_dir/eco.spef
report_scenes $run_dir/eco_timing.rpt

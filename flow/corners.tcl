# Kumasi-TSQ modes and corners

source [file join [file dirname [info script]] load.tcl]

set scan_sdc [file normalize [file join [file dirname [info script]] .. constraints kumasi_tsq_scan.sdc]]

# Liberty files of one corner, the SRAM views in both
proc corner_libraries {corner} {
    global lib_groups lib_vts macro_masters platform
    set files {}
    foreach vt $lib_vts {
        foreach group $lib_groups {
            set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
            lappend files [expr {$corner eq "slow" ? $slow : [string map {_SS_ _FF_} $slow]}]
        }
    }
    foreach macro $macro_masters {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    return $files
}

# Read one mode's constraints. The SDC's mean-arrival helper times every scene of the session, so
# it is shown only the scenes of the mode being read. Otherwise the func ports could be timed from
# a register that only the scan mode clocks with clk_core.
proc read_mode_constraints {mode file} {
    set ::scene_mode $mode
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} {
        set kept {}
        foreach scene [::sta::every_scene] {
            if {[string match ${::scene_mode}_* [$scene name]]} {
                lappend kept $scene
            }
        }
        return $kept
    }
    catch {read_sdc -mode $mode $file} result options
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    return -options $options $result
}

# Open a stage in both modes, each at SS and FF. The fast files are read first, so that commands
# that take no scene see the slow delays. Once the trees stand, the port delays count from their
# mean arrival.
proc open_scenes {stage {tree_built 1}} {
    global run_dir scan_sdc dont_use_cells signal_layers clock_layers
    read_db $run_dir/$stage.odb
    set slow [corner_libraries slow]
    set fast [corner_libraries fast]
    foreach file [lsort -unique [concat $fast $slow]] {
        read_liberty $file
    }
    foreach mode {func scan} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow
        define_scene ${mode}_fast -mode $mode -liberty $fast
    }
    set_mode func
    set_wire_values
    set ::clock_tree_built $tree_built
    read_constraints
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc read_constraints {} {
    global scan_sdc
    read_mode_constraints func $::env(FLOW_SDC)
    read_mode_constraints scan $scan_sdc
    if {$::clock_tree_built} {
        foreach mode {func scan} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode func
    }
}

# Lift the case analysis on scan_en in the func mode, so that its buffer tree carries transitions.
# Under the constant the timer gives those nets no slew of their own (about 50 ps on a net that
# sign-off times at 335 ps), and repair passes them over. Read the constraints again to restore it.
proc lift_scan_enable_case {} {
    set_mode func
    unset_case_analysis [get_ports scan_en]
}

# Read both modes again once the trees stand
proc reread_constraints {} {
    set ::clock_tree_built 1
    read_constraints
}

# Worst and total slack of each scene, setup and hold, into a table
source [file join [file dirname [info script]] path_classes.tcl]

proc report_scenes {file} {
    set channel [open $file w]
    puts $channel [format "%-10s %-5s %9s %10s %8s" scene check wns_ps tns_ps failing]
    foreach scene {func_slow func_fast scan_slow scan_fast} {
        foreach {check delay} {setup max hold min} {
            set worst 1e30
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
                set worst [expr {min($worst, [$end slack] * 1e12)}]
            }
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set total [expr {$total + [$end slack] * 1e12}]
                incr failing
            }
            puts $channel [format "%-10s %-5s %9.1f %10.1f %8d" $scene $check $worst $total $failing]
        }
    }
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel

    # Write the setup paths of func_slow by class beside it
    set channel [open [file rootname $file]_classes.rpt w]
    path_class_table [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000000 \
        -endpoint_path_count 1] $channel
    close $channel
}

# Count the router's violations in the layout as it stands
proc routing_violations {file} {
    detailed_route -check_only -output_drc $file
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

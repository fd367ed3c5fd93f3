# Kumasi-TSQ hand-off views

source [file join [file dirname [info script]] corners.tcl]

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW_CORNER)
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set model_dir $views_dir/model
set corner_stems {slow SS typical TT fast FF}

# Sign-off's extraction of the final DEF, a file for each corner (SS.spef, TT.spef, FF.spef). The
# timing views of the set are timed on it, so that they agree with the set's SPEF.
proc signoff_spef {corner} {
    global corner_stems
    if {![info exists ::env(VIEW_SPEF_DIR)] || $::env(VIEW_SPEF_DIR) eq ""} {
        error "VIEW_SPEF_DIR names no folder of sign-off parasitics"
    }
    set file $::env(VIEW_SPEF_DIR)/[dict get $corner_stems $corner].spef
    if {![file isfile $file]} {
        error "no parasitics in $file"
    }
    return $file
}

proc write_corner_model {mode corner} {
    global lib_vts lib_groups platform macro_masters model_dir views_dir corner_stems
    set stem [dict get $corner_stems $corner]
    foreach vt $lib_vts {
        foreach group $lib_groups {
            set slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
            read_liberty [string map [list _SS_ _${stem}_] $slow]
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    set_wire_values
    set spef [signoff_spef $corner]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $model_dir/kumasi_tsq_$mode.sdc
    set_propagated_clock [all_clocks]

    # Read the parasitics again, as loads set after them are otherwise timed wrongly
    read_spef $spef
    set name [expr {$mode eq "func" ? "kumasi_tsq_$corner" : "kumasi_tsq_${mode}_$corner"}]
    write_timing_model -library_name $name $views_dir/$name.lib
    puts "flow: wrote the $corner timing model of the $mode mode, timed on $spef"
}

# Write one mode's constraints as the timer holds them
proc write_mode_constraints {mode} {
    global views_dir
    set file $views_dir/kumasi_tsq_$mode.sdc
    write_sdc -mode $mode -digits 6 $file.part
    set channel [open $file.part]
    set text [read $channel]
    close $channel

    # Drop the library from each driving cell. With both corners loaded the timer names the fast
    # library, where the constraints name the cell alone for whichever corner is timed.
    set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    puts "flow: $count driving cells of the $mode mode without their library"

    # Refuse a file that still needs a script, a helper or the environment
    foreach pattern {{(^|[;\[])\s*source\s} {env\(} {\$::} {at_mean_arrival|mean_clock_arrival}} {
        if {[regexp -line -- $pattern $text line]} {
            error "the written $mode constraints still hold '$line'"
        }
    }
    set channel [open $file.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $file.part $file
    puts "flow: wrote $file"
}

read_db $run_dir/finish.odb

if {$view eq "abstract"} {
    # Write the abstract and the netlist
    read_slow_libraries
    write_abstract_lef -bloat_occupied_layers $views_dir/kumasi_tsq.lef
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $views_dir/kumasi_tsq.v

    # Keep copies for the timing models without the driving cells, which the models would
    # otherwise count into every arc from an input
    file mkdir $model_dir
    foreach mode {func scan} {
        file copy -force $constraints_dir/kumasi_tsq_$mode.sdc $model_dir/kumasi_tsq_$mode.sdc
    }
    set channel [open $constraints_dir/kumasi_tsq_common.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $model_dir/kumasi_tsq_common.sdc w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel
    puts "flow: wrote the abstract and netlist to $views_dir"
} elseif {$view eq "constraints"} {
    # Time both modes at SS and FF on sign-off's parasitics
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
    foreach scene {func_slow func_fast scan_slow scan_fast} {
        read_spef -corner $scene [signoff_spef [lindex [split $scene _] 1]]
    }

    # Read each mode's constraints with the trees built, so that every port delay that counts from
    # the mean arrival names the register nearest that mean at both corners
    set ::clock_tree_built 1
    foreach mode {func scan} {
        read_mode_constraints $mode $constraints_dir/kumasi_tsq_$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    foreach mode {func scan} {
        write_mode_constraints $mode
    }
} elseif {[dict exists $corner_stems $view]} {
    # Time one corner alone, with the trees propagated, and write its model
    write_corner_model func $view
} elseif {[regexp {^scan_(slow|fast)$} $view -> corner]} {
    # Write the scan shift mode's model of one corner in the same way
    write_corner_model scan $corner
} else {
    error "VIEW_CORNER is $view, not abstract, constraints, slow, typical, fast, scan_slow or scan_fast"
}

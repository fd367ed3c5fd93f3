# Kumasi-TSQ hand-off views

source [file join [file dirname [info script]] load.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set model_dir $views_dir/model

proc write_corner_model {corner} {
    global lib_vts lib_groups platform macro_masters run_dir model_dir views_dir
    set stem [dict get {slow SS typical TT fast FF} $corner]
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
    read_spef $run_dir/eco.spef
    set ::clock_tree_built 1
    read_sdc $model_dir/kumasi_tsq_func.sdc
    set_propagated_clock [all_clocks]

    # Read the parasitics again, as loads set after them are otherwise timed wrongly
    read_spef $run_dir/eco.spef
    write_timing_model -library_name kumasi_tsq_$corner $views_dir/kumasi_tsq_$corner.lib
    puts "flow: wrote the $corner timing model"
}

read_db $run_dir/finish.odb

if {$corner eq "abstract"} {
    # Write the abstract, the netlist and the parasitics
    read_slow_libraries
    write_abstract_lef -bloat_occupied_layers $views_dir/kumasi_tsq.lef
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $views_dir/kumasi_tsq.v
    file copy -force $run_dir/eco.spef $views_dir/kumasi_tsq.spef

    # Copy the constraints of both modes as they are
    foreach name {func scan common} {
        file copy -force $constraints_dir/kumasi_tsq_$name.sdc $views_dir/kumasi_tsq_$name.sdc
    }

    # Keep a copy for the timing models without the driving cells, which the models would
    # otherwise count into every arc from an input
    file mkdir $model_dir
    file copy -force $constraints_dir/kumasi_tsq_func.sdc $model_dir/kumasi_tsq_func.sdc
    set channel [open $constraints_dir/kumasi_tsq_common.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $model_dir/kumasi_tsq_common.sdc w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel
    puts "flow: wrote the abstract, netlist, parasitics and constraints to $views_dir"
} elseif {[dict exists {slow SS typical TT fast FF} $corner]} {
    # Time one corner alone on the routed parasitics, with the trees propagated, and write its model
    write_corner_model $corner
} else {
    error "VIEW_CORNER is $corner, not abstract, slow, typical or fast"
}

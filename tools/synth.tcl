# Kumasi-TSQ synthesis

# Take the file list, whose paths count from the current folder, and the output folder
lassign $argv file_list out_dir
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Pin the thread count so that runs repeat byte for byte
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, RVT first because the first library sets the units
set cell_groups {AO INVBUF OA SEQ SIMPLE}
foreach vt {RVT LVT SLVT} {
    foreach group $cell_groups {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt slow library, found [llength $found]"
        }
        read_liberty $found
    }
}

# Read the SRAM views last, since their time unit is not the cells'
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef -library $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells that the kit bars, flops without a scan twin, scan flops and clock gates
# (these two come from the scan swap and the RTL), and SLVT logic. SLVT is kept for the
# clock cells that the RTL instantiates, to hold the SLVT share of cells down.
set dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
    *_ASAP7_75t_SL
}
set synth_effort medium

# A speed grade's settings may change the cell list and the effort (SYNTH_SETTINGS names its file).
# A release of the 800 MHz grade is built without them.
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
    puts "synth: settings from $::env(SYNTH_SETTINGS)"
    source $::env(SYNTH_SETTINGS)
}
set_dont_use $dont_use

# Keep every register of the source under its own name and polarity, so that register
# records and equivalence checks pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# Give each constant output its own tie cell, so the scan stitch can replace the scan outputs one by one
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Read the design
set sources {}
foreach line [split [read [set channel [open $file_list]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    set path [file normalize $line]
    if {![file exists $path]} {
        error "$file_list names $line, which does not exist"
    }
    lappend sources $path
}
close $channel
read_rtl -top kumasi_tsq {*}$sources

# Read the functional constraints, which source the sign-off SDC procedures
read_sdc -read_dir /opt/signoff $root/constraints/kumasi_tsq_func.sdc

# Keep every kit cell that the RTL instantiates as written: the clock structure (delay cells, clock
# muxes, divider flops, the forwarded clock driver) and the clock gates
set clock_cells [get_cells -quiet {u_clocks/u_core_delay/u_cell u_clocks/u_core_mux/u_cell
    u_clocks/u_link_mux/u_cell u_clocks/u_pkt_mux/u_cell u_clocks/u_ring_mux/u_cell}]
if {[llength $clock_cells] != 5} {
    error "found [llength $clock_cells] of the 5 clock structure cells"
}
set kit_cells [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
set_dont_touch $kit_cells
set gates [llength [lsearch -all [lmap cell $kit_cells { get_property $cell ref_name }] ICG*]]
puts "synth: kept [llength $kit_cells] instantiated kit cells, $gates of them clock gates"

synthesize -effort $synth_effort -stages $out_dir/stages

# Write the netlist and the constraints that the layout reads
write_netlist $out_dir/kumasi_tsq.v
set sdc [open $out_dir/kumasi_tsq.sdc w]
puts $sdc "# Kumasi-TSQ constraints for the layout"
puts $sdc "source [file join $root constraints kumasi_tsq_func.sdc]"
close $sdc

# Report cells and area
report_cell_usage > $out_dir/cell_usage.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
set total 0
set flops 0
set gates 0
set area 0.0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} continue
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master]} { incr flops }
    if {[string match ICG* $master]} { incr gates }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { incr by_vt($vt) }
}
set counts [open $out_dir/cell_counts.txt w]
puts $counts [format "cells %d" $total]
puts $counts [format "flops %d" $flops]
puts $counts [format "clock_gates %d" $gates]
puts $counts [format "area_um2 %.1f" $area]
foreach vt {R L SL} {
    puts $counts [format "vt_%s %d %.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / $total}]]
}
close $counts
puts "synth: $total cells, $flops flops, [format %.1f $area] um2, SLVT $by_vt(SL)"

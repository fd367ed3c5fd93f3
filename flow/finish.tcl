# Kumasi-TSQ finish

source [file join [file dirname [info script]] corners.tcl]
open_stage eco

# Fill every gap in the rows, then tie the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Check the routing once more with the fill in place
set violations [routing_violations $run_dir/finish_drc.rpt]
puts "flow: $violations routing violations with the fill in place"
if {$violations > 0} {
    error "the finished layout has $violations routing violations"
}
set antennas [check_antennas -report_file $run_dir/finish_antennas.rpt]
if {$antennas > 0} {
    error "the finished layout has $antennas antenna violations"
}

# Write the database, the DEF and the netlist without fill and taps
save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $run_dir/finish.v

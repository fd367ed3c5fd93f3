# Kumasi-TSQ release 4.0: layout settings that differ from the compact outline's
# (flow/config.tcl sources this file when the build names it in FLOW_GRADE_SETTINGS)

# The compact outline's settings: die, pins, macro arrangement B, channels and spare grid
source [file join [file dirname [info script]] .. compact flow.tcl]

# Each SRAM's clock gate stands this far outside the macro's edge, level with its clock pin
set macro_gate_gap 1.0

# Kumasi-TSQ release 4.0: layout settings that differ from the compact outline's
# (flow/config.tcl sources this file when the build names it in FLOW_GRADE_SETTINGS)

# The compact outline's settings: die, pins, macro arrangement B, channels and spare grid
source [file join [file dirname [info script]] .. compact flow.tcl]

# Each SRAM's clock gate stands this far outside the macro's edge, level with its clock pin
set macro_gate_gap 1.0

# Two trunk stages from each clock pin to the root. With one, the buffer at the pin drove 134 um of
# M7, and the dividers' clock pins at the root saw 62.9 ps of slew at TT against sign-off's 60 ps
# (58.4 ps in release 3.1 with the same trunk).
set trunk_spacing 70.0

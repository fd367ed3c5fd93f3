# Kumasi-TSQ release 4.1: synthesis settings (tools/synth.tcl sources this file when the build names
# it in SYNTH_SETTINGS)

# Take the 1 GHz grade's settings at high effort. Release 4.1's mends add about 400 um2 of cells,
# and the compact outline's starting utilization must stay within 59% to 61%; high effort gave
# 73 um2 less than medium on the same sources.
source [file join [file dirname [info script]] synth_1000.tcl]
set synth_effort high

# Kumasi-TSQ 1 GHz speed grade: synthesis settings (tools/synth.tcl sources this file when the build
# names it in SYNTH_SETTINGS)

# SLVT logic is allowed on data paths; flops without a scan twin, scan flops and clock gates stay barred
set dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

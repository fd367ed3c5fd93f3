# Kumasi-TSQ 1 GHz speed grade: layout settings that differ from the 800 MHz grade's
# (flow/config.tcl sources this file when the build names it in FLOW_GRADE_SETTINGS)

# The 800 MHz grade's core, 3,440 sites by 1,032 rows (185.76 x 278.64 um, die 190.08 x 282.96 um),
# so that the grade drops into the same place with the same pins
set fixed_core_sites_rows {3440 1032}

# SLVT logic is allowed to repair: the data paths may use it within the 28% share of cells
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

# The 800 MHz grade's pins, copied shape for shape from release 1.1's layout, which the build makes
# before this grade's pin stage
set pins_from_def [file normalize [file join [file dirname [info script]] .. build release_1_1 final kumasi_tsq.def]]

# Reset synchronizers' first stages, each in the row next to its pin. At 1 ns a reset input has
# about 77 ps between the outside delay of 500 ps from the clock's mean arrival and the bound of one
# core period, which a wire across the die uses up.
set cells_at_pins {
    rst_n {u_clocks/u_rst_sync/sync_meta*}
    rst_link_n {u_clocks/u_link_sync/sync_meta*}
    rst_ring_n {u_clocks/u_ring_sync/sync_meta*}
}

# Swap SLVT logic on paths with at least 150 ps of setup slack back to LVT after the ECO, keeping
# 100 ps through every swapped cell
set slvt_recovery {150 100}

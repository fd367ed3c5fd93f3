# Kumasi-TSQ compact outline: layout settings that differ from the 1 GHz grade's
# (flow/config.tcl sources this file when the build names it in FLOW_GRADE_SETTINGS)

# The 1 GHz grade's settings, then the changes of the compact slot
source [file join [file dirname [info script]] .. grade_1000 flow.tcl]

# The compact slot's core, 3,200 sites by 960 rows (172.80 x 259.20 um, die 177.12 x 263.52 um)
set fixed_core_sites_rows {3200 960}

# Starting utilization of the compact core, held by the floorplan check. The floorplan stage sizes
# no core while the core is fixed, so it does not read this value.
set target_utilization 0.60

# Release 2.0's pins moved onto the compact die with their edges, layers, shapes and order
# (compact/pins.def, written by scripts/move_pins.py)
set pins_from_def [file normalize [file join [file dirname [info script]] pins.def]]

# Five macro columns and three channels, from west to east. No column holds three 256x128 macros,
# so the reorder buffer takes a double column (W2) whose two halves face opposite ways, and E3
# stands back to back with E2 facing the centre. Each row lists its macros from west to east with
# the side that their pins face. A gap splits a column at the height of the edge pins. The three
# request-log macros all face the east channel, beside the framer, and the second retained-key
# macro faces the centre from E3 (arrangement B of the plan).
set macro_plan {
    column W1 {{u_rob0 east} gap {u_rob1 east}}
    channel west 15.0
    column W2 {{u_rob2 west u_rob3 east} gap {u_profile0 east} {u_profile1 east}}
    channel centre 22.48
    column E3 {{u_tag_ctx west} {u_retained1 west} gap {u_counter0 west} {u_counter1 west}}
    column E2 {{u_retained0 east} gap {u_log2 east}}
    channel east 15.0
    column E1 {{u_log0 west} gap {u_log1 west}}
}

# Spare gates for metal-only changes, a group at each point of the grid that is clear of the
# macros. The kit has no 2-input multiplexer cell, so an AO22 with the group's inverter serves as one.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {
    INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
}
set spare_pitch {17.28 14.40}

# Repair hold at the ECO stage to 12 ps. Sign-off saw 4.3 ps less hold slack than this stage on the
# SRAM data inputs at FF in the candidate run (+3.8 ps against +8.1 ps, into u_rob2's write data).
set eco_hold_margin 12

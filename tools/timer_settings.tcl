# Kumasi-TSQ timer settings for the layout tool

# Time the inputs of a gate that one net drives one at a time, as sign-off's timer does. Each
# clock mux takes the delayed core clock on two inputs, and timed together its late delay comes
# out about 1.5 ps longer and its early delay 0.4 ps shorter than in sign-off.
set_joint_inputs 0

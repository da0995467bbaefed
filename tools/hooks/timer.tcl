# Timer settings of the layout tool, sourced after each stage reads its constraints

# Where one net drives several inputs of a gate (OA332 with A1, B1 and C1 tied, as synthesis
# maps some muxes), the layout tool by default times those inputs as switching together. That
# reads such a gate up to 9 ps slower than the sign-off timer, which takes each arc alone.
set_joint_inputs 0

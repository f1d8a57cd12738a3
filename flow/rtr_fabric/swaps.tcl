# Threshold swaps on the routed top

# Slow the launch of one root scan path
# F4's sign-off read hold -1.3 ps at FF from this flop's output to the scan
# input of u_root.u_registers.psum_drops[12]_reg, which the flow's two-corner
# hold repair read as met. The RVT flop's longer clock-to-output gives +6.0 ps
# there, and its own data pin keeps 189 ps of setup at SS.
replace_cell {u_root.u_descriptor_skid.skid_data_q[105]_reg} SDFHx1_ASAP7_75t_R

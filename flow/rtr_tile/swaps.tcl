# Threshold swaps on the routed tile after the window plan

# Move the local port's hold window
# T7's sign-off read hold -1.8 ps at FF from local_rx_valid and local_rx_vn
# to two sum-slot gate enables, two write flags and a credit counter, with
# 8.6 ps of setup left on the same registers at SS, which is less than any
# buffer or swap on the data path costs. An SLVT driver for the branch of the
# ungated registers that holds them brings their clock earlier at FF than at
# SS. The SLVT credit counters and the LVT enable then give back the setup
# that this costs on their other paths. Single-corner sessions on T7's layout
# read setup +0.7 ps at SS and hold +0.9 ps at FF, +3.1 ps at SS and +3.4 ps
# in shift mode with these four swaps.
replace_cell {clkbuf_2_3_0_clk_regs} BUFx12f_ASAP7_75t_SL
replace_cell {u_local_buffer.credits_owed[0]_reg} SDFHx1_ASAP7_75t_SL
replace_cell {u_local_buffer.credits_owed[1]_reg} SDFHx1_ASAP7_75t_SL
replace_cell {u_local_buffer.u_sum_slots.g_slot[1].u_gate.enable_reg} SDFHx1_ASAP7_75t_L

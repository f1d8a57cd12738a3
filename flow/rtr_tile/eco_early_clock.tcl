# Earlier clocks for the local port's input registers

source flow/rtr_tile/early_clock.tcl
move_to_early_leaves FF 0.0

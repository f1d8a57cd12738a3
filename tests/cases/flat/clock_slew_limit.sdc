# Functional constraints with a clock slew limit, meant to fail the skew script

source constraints/rtr_fabric_func.sdc

# Limit the clock slew below what any tree gives
set_max_transition -clock_path 1 [get_clocks clk]

# Fabric constraints with three faults, meant to fail flat timing

create_clock -name clk -period 889 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Raise the uncertainty past a cycle
# Every group's setup and hold then fail.
set_clock_uncertainty -setup 1000 [get_clocks clk]
set_clock_uncertainty -hold 1000 [get_clocks clk]

# Leave the cluster ports without budgets
# The cluster group then finds no paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set root_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready rst_n scan_in[*]}]
set root_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] scan_out[*]}]
set_input_delay {*}$outside -max 400 $root_inputs
set_input_delay {*}$outside -min 0 $root_inputs
set_output_delay {*}$outside -max 400 $root_outputs
set_output_delay {*}$outside -min 0 $root_outputs

# Start paths inside a tile
# No group starts at the input buffer of a tile's west link, so the worst
# paths from there are held by no group. The buffer is found by its net,
# because OpenSTA crashes on an input delay at the tile's own pin.
set west_buffer [get_pins -of_objects [get_nets u_tile_r0c1/west_rx_valid] -filter "direction == input"]
set_input_delay -clock clk -max 800 $west_buffer
set_input_delay -clock clk -min -1000 $west_buffer

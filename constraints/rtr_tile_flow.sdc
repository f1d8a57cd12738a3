# Tile constraints for implementation

# Clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean register arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable
# scan_en is left free here, unlike in the sign-off modes, so that repair sees
# the shift paths and buffers the enable's fanout. It only switches while the
# clock is slow or stopped, so its tree gets the whole functional period.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 15 [get_ports scan_en]

# Local port
set local_inputs [get_ports -filter "direction == input" local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay {*}$outside -max 650 $local_inputs
set_input_delay {*}$outside -min -15 $local_inputs
set_output_delay {*}$outside -max 650 $local_outputs
set_output_delay {*}$outside -min -15 $local_outputs

# Mesh links
set mesh_inputs [get_ports -filter "direction == input" {east_* west_* vert_*}]
set mesh_outputs [get_ports -filter "direction == output" {east_* west_* vert_*}]
set_input_delay {*}$outside -max 300 $mesh_inputs
set_input_delay {*}$outside -min 15 $mesh_inputs
set_output_delay {*}$outside -max 680 $mesh_outputs
set_output_delay {*}$outside -min -55 $mesh_outputs

# Reset
# rst_n comes from a register of the fabric and meets the first reset stage
# next to the pin, so most of the period is left to the fabric's wiring.
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 15 [get_ports rst_n]

# Tile position
# tile_row and tile_col are tied at the fabric and never switch. They take the
# mesh input budget, which needs no exception and is no later than the masks
# that they are compared with.
set_input_delay {*}$outside -max 300 [get_ports {tile_row tile_col[*]}]
set_input_delay {*}$outside -min 15 [get_ports {tile_row tile_col[*]}]

# Scan chain ends
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 15 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 680 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -55 [get_ports {scan_out[*]}]

# rtr_tile netlist patch of release 1.4 on release 1.3
#
# cell SPARE PIN=NET ...   connects a free spare: its inputs to existing nets,
#                          its outputs to new nets
# move CELL/PIN NET        moves an input of an existing cell to another net
#
# Each edit names the RTL term it implements. Nets of release 1.3 are named
# as in its netlist; the register outputs are SDFH QN pins, so they carry the
# inverted register value (for example _01015_ is ~register_addr[1]).

# TILE_CTRL address decode
cell spare_g02_10 A=_10035_ B=_09936_ Y=eco_addr_3_0_n                           # rtr_register_node: ~(request_addr[3] && request_addr[0])
cell spare_g12_10 A=_01014_ B=_01015_ Y=eco_addr_2_1_set                        # rtr_register_node: request_addr[2] | request_addr[1]
cell spare_g02_11 A=eco_addr_3_0_n B=eco_addr_2_1_set Y=eco_addr_3_0_low        # rtr_register_node: request_addr[3:0] == 4'h9
cell spare_g02_12 A=eco_addr_3_0_low B=_09938_ Y=eco_tile_ctrl_select           # rtr_register_node: request_addr == REG_TILE_CTRL

# TILE_CTRL.LOCAL_FENCE register
cell spare_g02_4 A=_09934_ B=eco_tile_ctrl_select Y=eco_tile_ctrl_write_n       # rtr_register_node: ~(write && request_addr == REG_TILE_CTRL)
cell spare_g02_13 A=eco_tile_ctrl_write_n Y=eco_tile_ctrl_write                 # rtr_register_node: write && request_addr == REG_TILE_CTRL
cell spare_g12_2 A1=eco_tile_ctrl_write A2=_00045_ B1=eco_tile_ctrl_write_n B2=eco_local_fence_n Y=eco_local_fence_hold_n  # rtr_register_node: ~(TILE_CTRL write ? request_wdata[0] : local_fence)
cell spare_g02_18 A=eco_local_fence_hold_n B=net3280 Y=eco_local_fence_next     # rtr_register_node: rst_n ? ... : 1'b0
cell spare_g02_6 A=net3503 Y=eco_scan_en_n                                      # scan select of local_fence: ~scan_en
cell spare_g02_2 A1=net3503 A2=net6049 B1=eco_scan_en_n B2=eco_local_fence_next Y=eco_local_fence_d  # scan select of local_fence: scan_en ? chain 1 : next state
cell spare_g02_7 CLK=clknet_leaf_12_clk_regs D=eco_local_fence_d QN=eco_local_fence_n  # rtr_register_node: local_fence (TILE_CTRL[0]), QN gives ~local_fence
move answer_data\[0\]_reg/SI eco_local_fence_n                                  # scan chain 1: local_fence shifts into answer_data[0]

# Read decode
cell spare_g12_4 A=_10040_ B=_09933_ Y=eco_read_head_n                         # rtr_register_node: ~(request_valid && request_head && request_op[1])
cell spare_g12_5 A=eco_read_head_n B=_09932_ Y=eco_read_n                      # rtr_register_node: !read

# TILE_CTRL read data
cell spare_g12_11 A=eco_read_n B=eco_local_fence_n Y=eco_read_fence            # rtr_register_node: read && local_fence
cell spare_g12_12 A=eco_read_fence B=eco_tile_ctrl_select Y=eco_tile_ctrl_read_data  # rtr_register_node: read && request_addr == REG_TILE_CTRL ? local_fence : 0
cell spare_g02_5 A=_05053_ B=eco_tile_ctrl_read_data Y=eco_answer_data_0_next  # rtr_register_node: answer_data[0] <= read ? read_value[0] : 0
move answer_data\[0\]_reg/D eco_answer_data_0_next                             # rtr_register_node: answer_data[0]

# TILE_ID.REVISION read data
cell spare_g01_10 A=_10036_ B=_01013_ Y=eco_tile_id_select_n                   # rtr_register_node: request_addr != REG_TILE_ID
cell spare_g01_11 A=eco_read_n B=eco_tile_id_select_n Y=eco_tile_id_read       # rtr_register_node: read && request_addr == REG_TILE_ID (REVISION bit 8 reads 1)
cell spare_g01_5 A=_05045_ B=eco_tile_id_read Y=eco_answer_data_8_next         # rtr_register_node: answer_data[8] <= read ? read_value[8] : 0
move answer_data\[8\]_reg/D eco_answer_data_8_next                             # rtr_register_node: answer_data[8]

# Local route term of each mesh input
cell spare_g10_12 A=_09685_ B=eco_local_fence_n Y=eco_west_route_local          # rtr_route_compute (west): route[PORT_LOCAL] = local_named & ~config_op & ~local_fence
move _30837_/A1 eco_west_route_local                                           # rtr_input_buffer (west): current_route[PORT_LOCAL] from head_route
move _30027_/A2 eco_west_route_local                                           # rtr_input_buffer (west): write_route[PORT_LOCAL] from head_route
cell spare_g14_12 A=_09716_ B=eco_local_fence_n Y=eco_east_route_local          # rtr_route_compute (east): route[PORT_LOCAL] = local_named & ~config_op & ~local_fence
move _30827_/A1 eco_east_route_local                                           # rtr_input_buffer (east): current_route[PORT_LOCAL] from head_route
move _30063_/A2 eco_east_route_local                                           # rtr_input_buffer (east): write_route[PORT_LOCAL] from head_route
cell spare_g03_12 A=_09663_ B=eco_local_fence_n Y=eco_vert_route_local          # rtr_route_compute (vert): route[PORT_LOCAL] = local_named & ~config_op & ~local_fence
move _30847_/A1 eco_vert_route_local                                           # rtr_input_buffer (vert): current_route[PORT_LOCAL] from head_route
move _30002_/A2 eco_vert_route_local                                           # rtr_input_buffer (vert): write_route[PORT_LOCAL] from head_route

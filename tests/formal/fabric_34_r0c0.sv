// Tile r0c0 register arbiter check
module fabric_34_r0c0
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  input  logic              tile_row,
  input  logic [1:0]        tile_col,
  input  logic              east_rx_valid,
  input  logic              east_rx_vn,
  input  logic [FLIT_W-1:0] east_rx_data,
  input  logic [SIDE_W-1:0] east_rx_side,
  input  logic [1:0]        east_tx_credit,
  input  logic              west_rx_valid,
  input  logic              west_rx_vn,
  input  logic [FLIT_W-1:0] west_rx_data,
  input  logic [SIDE_W-1:0] west_rx_side,
  input  logic [1:0]        west_tx_credit,
  input  logic              vert_rx_valid,
  input  logic              vert_rx_vn,
  input  logic [FLIT_W-1:0] vert_rx_data,
  input  logic [SIDE_W-1:0] vert_rx_side,
  input  logic [1:0]        vert_tx_credit,
  input  logic              local_rx_valid,
  input  logic              local_rx_vn,
  input  logic [FLIT_W-1:0] local_rx_data,
  input  logic [SIDE_W-1:0] local_rx_side,
  input  logic              local_tx_credit
);

  logic [3:0]        scan_out;
  logic [1:0]        east_rx_credit;
  logic              east_tx_valid;
  logic              east_tx_vn;
  logic [FLIT_W-1:0] east_tx_data;
  logic [SIDE_W-1:0] east_tx_side;
  logic [1:0]        west_rx_credit;
  logic              west_tx_valid;
  logic              west_tx_vn;
  logic [FLIT_W-1:0] west_tx_data;
  logic [SIDE_W-1:0] west_tx_side;
  logic [1:0]        vert_rx_credit;
  logic              vert_tx_valid;
  logic              vert_tx_vn;
  logic [FLIT_W-1:0] vert_tx_data;
  logic [SIDE_W-1:0] vert_tx_side;
  logic              local_rx_credit;
  logic              local_tx_valid;
  logic [FLIT_W-1:0] local_tx_data;
  logic [SIDE_W-1:0] local_tx_side;
  logic [2:0]        register_eligible;

  rtr_tile u_tile (.*);

  assign register_eligible = u_tile.u_switch_allocator.u_register_arbiter.eligible;

  `include "fabric_34_link.svh"

  // Check that the register arbiter of tile r0c0 keeps its vertical
  // requester eligible while no head on the vertical link names clusters 0 to 3
  always_comb begin
    assume (!scan_en);
    assume (!tile_row);
    assume (tile_col == 2'd0);
    if (!settled) begin
      assume (!rst_n);
    end
    if (settled) begin
      // OPEN_LINK drops the link assumption, for the check on a bad input
`ifndef OPEN_LINK
      assume (!low_config_head(vert_rx_valid, vert_rx_vn, vert_rx_data, vert_rx_side));
`endif
      assert (register_eligible[2]);
    end
  end

endmodule

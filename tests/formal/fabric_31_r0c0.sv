// Tile r0c0 row 0 link check
module fabric_31_r0c0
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

  rtr_tile u_tile (.*);

  `include "fabric_31_link.svh"

  // Follow the tags on the link
  assign head_sent = west_rx_valid & ~west_rx_vn & west_rx_side[SIDE_HEAD];
  assign head_tag = west_rx_side[TAG_W-1:0];
  assign sum_returned = west_tx_valid & west_tx_vn;
  assign sum_tag = west_tx_side[TAG_W-1:0];

  // Check the tile while the root sends a head only for a tag not in flight
  always_comb begin
    assume (!scan_en);
    assume (!tile_row);
    assume (tile_col == 2'd0);
    if (!settled) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
      // OPEN_LINK drops the link assumption, for the check on a bad input
`ifndef OPEN_LINK
      assume (!head_sent || !in_flight[head_tag]);
`endif
      assert (!sum_returned || in_flight[sum_tag]);
    end
  end

endmodule

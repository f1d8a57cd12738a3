// Row 1 tile check
module fabric_34_row1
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

  `include "fabric_34_link.svh"

  // Keep the tile in row 1 at one column
  logic [1:0] column_q;

  always_ff @(posedge clk) begin
    column_q <= tile_col;
  end

  // Check that no link head out of the tile names clusters 0 to 3
  // while none comes in on the row
  always_comb begin
    assume (!scan_en);
    assume (tile_row);
    if (step != 2'd0) begin
      assume (tile_col == column_q);
    end
    if (!settled) begin
      assume (!rst_n);
    end
    if (settled) begin
      assume (!low_config_head(west_rx_valid, west_rx_vn, west_rx_data, west_rx_side));
      assume (!low_config_head(east_rx_valid, east_rx_vn, east_rx_data, east_rx_side));
      assert (!low_config_head(east_tx_valid, east_tx_vn, east_tx_data, east_tx_side));
      assert (!low_config_head(west_tx_valid, west_tx_vn, west_tx_data, west_tx_side));
      assert (!low_config_head(vert_tx_valid, vert_tx_vn, vert_tx_data, vert_tx_side));
    end
  end

endmodule

// Root row 1 link check
module fabric_34_root
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        scan_in,
  input  logic              s_axis_tvalid,
  input  logic [FLIT_W-1:0] s_axis_tdata,
  input  logic              s_axis_tlast,
  input  logic              m_axis_tready,
  input  logic [1:0]        row0_tx_credit,
  input  logic              row0_rx_valid,
  input  logic              row0_rx_vn,
  input  logic [FLIT_W-1:0] row0_rx_data,
  input  logic [SIDE_W-1:0] row0_rx_side,
  input  logic [1:0]        row1_tx_credit,
  input  logic              row1_rx_valid,
  input  logic              row1_rx_vn,
  input  logic [FLIT_W-1:0] row1_rx_data,
  input  logic [SIDE_W-1:0] row1_rx_side
);

  logic [1:0]        scan_out;
  logic              s_axis_tready;
  logic              m_axis_tvalid;
  logic [FLIT_W-1:0] m_axis_tdata;
  logic [ID_W:0]     m_axis_tuser;
  logic              row0_tx_valid;
  logic              row0_tx_vn;
  logic [FLIT_W-1:0] row0_tx_data;
  logic [SIDE_W-1:0] row0_tx_side;
  logic [1:0]        row0_rx_credit;
  logic              row1_tx_valid;
  logic              row1_tx_vn;
  logic [FLIT_W-1:0] row1_tx_data;
  logic [SIDE_W-1:0] row1_tx_side;
  logic [1:0]        row1_rx_credit;

  rtr_root u_root (.*);

  `include "fabric_34_link.svh"

  // Hold the first reset, then check every head sent to row 1
  always_comb begin
    assume (!scan_en);
    if (!settled) begin
      assume (!rst_n);
    end
    if (settled) begin
      assert (!low_config_head(row1_tx_valid, row1_tx_vn, row1_tx_data, row1_tx_side));
    end
  end

endmodule

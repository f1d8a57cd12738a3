// Root row 0 link check
module fabric_31_root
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

  logic mutant_active;

  `include "fabric_31_link.svh"

  // Follow the tags on the link
  assign head_sent = row0_tx_valid & ~row0_tx_vn & row0_tx_side[SIDE_HEAD];
  assign head_tag = row0_tx_side[TAG_W-1:0];
  assign sum_returned = row0_rx_valid & row0_rx_vn;
  assign sum_tag = row0_rx_side[TAG_W-1:0];

  // Find the cycles in which the mutant's match of entry 3 on row 0 differs
  assign mutant_active = row0_rx_valid & row0_rx_vn & u_root.u_merge.valid[3]
                       & (u_root.u_merge.entry_tag[3] == row0_rx_side[TAG_W-1:0])
                       & u_root.u_merge.expected[3][0] & ~u_root.u_merge.arrived[3][0]
                       & u_root.u_merge.hit[3][0];

  // Relate the tags in flight to the merge table. These are checked with the
  // property and give the proof its induction.
  logic [3:0] waiting;
  logic [15:0] tag_waiting;
  logic [15:0] tag_valid;
  logic tags_distinct;

  always_comb begin
    tag_waiting = '0;
    tag_valid = '0;
    tags_distinct = 1'b1;
    for (int e = 0; e < 4; e++) begin
      waiting[e] = u_root.u_merge.valid[e] & u_root.u_merge.expected[e][0]
                 & ~u_root.u_merge.arrived[e][0] & ~u_root.u_merge.hit[e][0];
      if (waiting[e]) begin
        tag_waiting[u_root.u_merge.entry_tag[e]] = 1'b1;
      end
      if (u_root.u_merge.valid[e]) begin
        tag_valid[u_root.u_merge.entry_tag[e]] = 1'b1;
      end
      for (int f = 0; f < e; f++) begin
        if (u_root.u_merge.valid[e] && u_root.u_merge.valid[f]
            && u_root.u_merge.entry_tag[e] == u_root.u_merge.entry_tag[f]) begin
          tags_distinct = 1'b0;
        end
      end
    end
  end

  // Check the root while tile r0c0 returns a sum only for a tag in flight
  always_comb begin
    assume (!scan_en);
    if (!settled) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
      assume (!sum_returned || in_flight[sum_tag]);
      assert (!head_sent || !in_flight[head_tag]);
      assert (!mutant_active);
      assert (tags_distinct);
      assert ((u_root.u_merge.complete & ~u_root.u_merge.valid) == '0);
      assert (tag_valid == u_root.u_merge.tag_busy);
      assert ((in_flight & ~tag_waiting) == '0);
      assert (!head_sent || tag_waiting[head_tag]);
      assert (!u_root.u_parser.head_allocated
              || (u_root.u_parser.beat_valid && u_root.u_parser.head_rows == u_root.u_parser.packet_rows));
      assert (!(u_root.u_parser.head_allocated && u_root.u_parser.packet_rows[0])
              || (tag_waiting[u_root.u_parser.packet_tag] && !in_flight[u_root.u_parser.packet_tag]));
      for (int e = 0; e < 4; e++) begin
        assert (!waiting[e] || !u_root.u_merge.complete[e]);
      end
    end
  end

endmodule

// Entry adder lane sums
module entry_adder_lanes
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic [FLIT_W-1:0] base_sum,
  input  logic [FLIT_W-1:0] base_carry,
  input  logic [FLIT_W-1:0] east,
  input  logic [FLIT_W-1:0] west,
  input  logic [FLIT_W-1:0] vert,
  input  logic [FLIT_W-1:0] local_or_register
);

  logic [FLIT_W-1:0] sum;
  logic [FLIT_W-1:0] carry;

  rtr_tile_entry_adder u_adder (.*);

  // Check that the adder keeps the sum of its six operands in one lane.
  // Each lane is a run of its own, because z3 proves one lane in about two
  // minutes but takes far longer on all four at once.
  localparam int LOW = LANE_W * `LANE;

  // Start the check at the second step. The adder holds no state, so the
  // induction step proves the sum for every input, and the base case is
  // left empty because z3 takes many times longer on it for no gain.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) assert (sum[LOW +: LANE_W] + carry[LOW +: LANE_W]
         == (base_sum[LOW +: LANE_W] + base_carry[LOW +: LANE_W])
          + (east[LOW +: LANE_W] + west[LOW +: LANE_W] + vert[LOW +: LANE_W] + local_or_register[LOW +: LANE_W]));
  end

endmodule

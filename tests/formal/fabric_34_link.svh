// Start of checking and link predicate
//
// The unit is held in reset for its first three edges, which clears its
// two-stage reset pipeline from any start state. Checks begin once the
// reset has reached every register.
  logic [1:0] step = 2'd0;
  logic settled;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  assign settled = step == 2'd3;

  // A request head with a register access that names one of clusters 0 to 3
  function automatic logic low_config_head(input logic valid, input logic vn,
                                           input logic [FLIT_W-1:0] data,
                                           input logic [SIDE_W-1:0] side);
    return valid & ~vn & side[SIDE_HEAD]
         & ((data[OP_LSB +: 2] == OP_WRITE) | (data[OP_LSB +: 2] == OP_READ))
         & (|data[MASK_LSB +: 16]);
  endfunction

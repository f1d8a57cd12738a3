// Start of checking and tags in flight on the row 0 link
//
// The unit is held in reset for its first three edges, which clears its
// two-stage reset pipeline from any start state, and stays out of reset
// after that. A tag is in flight from a request head sent to tile r0c0 until
// a partial sum with that tag comes back.
  logic [1:0] step = 2'd0;
  logic settled;
  logic [15:0] in_flight;
  logic head_sent;
  logic [3:0] head_tag;
  logic sum_returned;
  logic [3:0] sum_tag;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  assign settled = step == 2'd3;

  always_ff @(posedge clk) begin
    if (!settled) begin
      in_flight <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (head_sent && head_tag == t) begin
          in_flight[t] <= 1'b1;
        end else if (sum_returned && sum_tag == t) begin
          in_flight[t] <= 1'b0;
        end
      end
    end
  end

// Partial sum slots
module rtr_tile_sum_slots
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic [FLIT_W-1:0] write_data,
  input  logic [TAG_W-1:0] write_tag,
  output logic sum_valid,
  output logic [FLIT_W-1:0] sum_data,
  output logic [TAG_W-1:0] sum_tag
);

  logic [SLOTS-1:0] write_pointer;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] slot_clock;
  logic [SLOTS-1:0][FLIT_W-1:0] slot_data;

  // Rotate write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= SLOTS'(1);
    end else if (write) begin
      write_pointer <= {write_pointer[SLOTS-2:0], write_pointer[SLOTS-1]};
    end
  end

  // Mark the slot written in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      sum_valid <= 1'b0;
    end else begin
      written <= write ? write_pointer : '0;
      sum_valid <= write;
    end
  end

  // Keep the tag in one register for the merge unit's compare.
  // The merge unit always takes the flit in the next cycle, so the tag needs
  // no slot of its own, and the compare does not wait for the slot select.
  always_ff @(posedge clk) begin
    sum_tag <= write_tag;
  end

  // Store each slot behind its own gate
  // The gate opens on the slot that the write pointer names, whether or not
  // a flit comes. The cluster's valid arrives 630 ps into the cycle, too late
  // for a gate's enable, which must settle ahead of the gate's own clock
  // (about 150 ps before the registers' clock). The slot then takes the link
  // every cycle until a flit moves the pointer on, and only a slot marked in
  // written is ever read.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [FLIT_W-1:0] data;

    rtr_clock_gate u_gate (
      .clk(clk),
      .enable(write_pointer[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      data <= write_data;
    end

    assign slot_data[s] = data;
  end

  // Read the slot written in the previous cycle
  always_comb begin
    sum_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      sum_data = sum_data | (slot_data[s] & {FLIT_W{written[s]}});
    end
  end

endmodule

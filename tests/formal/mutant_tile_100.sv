// Entry 1 of the merge unit
//
// The mutant's entry 1 also steps its carry-save pair while the gate of the
// design holds it, so the pair itself differs. Only the lane totals are read.
// The adder's lane sums are assumed on both copies. They hold for every
// input of the adder and are proven on the adder alone by the task adder,
// because the solver cannot prove the tree of six operands inside the
// sequential proof in reasonable time.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    localparam int LOW = 32 * k;

    always @(*) begin
      assume (gold_g_entry_1_sum_next[LOW +: 32] + gold_g_entry_1_carry_next[LOW +: 32]
           == (gold_g_entry_1_u_adder_base_sum[LOW +: 32] + gold_g_entry_1_u_adder_base_carry[LOW +: 32])
            + (gold_g_entry_1_u_adder_east[LOW +: 32] + gold_g_entry_1_u_adder_west[LOW +: 32]
             + gold_g_entry_1_u_adder_vert[LOW +: 32] + gold_g_entry_1_u_adder_local_or_register[LOW +: 32]));
      assume (gate_g_entry_1_sum_next[LOW +: 32] + gate_g_entry_1_carry_next[LOW +: 32]
           == (gate_g_entry_1_u_adder_base_sum[LOW +: 32] + gate_g_entry_1_u_adder_base_carry[LOW +: 32])
            + (gate_g_entry_1_u_adder_east[LOW +: 32] + gate_g_entry_1_u_adder_west[LOW +: 32]
             + gate_g_entry_1_u_adder_vert[LOW +: 32] + gate_g_entry_1_u_adder_local_or_register[LOW +: 32]));
      assert (gold_g_entry_1_sum[LOW +: 32] + gold_g_entry_1_carry[LOW +: 32]
           == gate_g_entry_1_sum[LOW +: 32] + gate_g_entry_1_carry[LOW +: 32]);
    end
  end

// Local sum slots
//
// The mutant's write pointer always holds bit 0, so it names a superset of
// the design's slot, and every slot that it marks written took the same flit
// as the design's one slot.
  logic [2:0] pointer_gold;
  logic [2:0] pointer_gate;
  logic [2:0] written_gold;
  logic [2:0] written_gate;
  logic [2:0][127:0] slot_gold;
  logic [2:0][127:0] slot_gate;

  assign pointer_gold = gold_write_pointer;
  assign pointer_gate = gate_write_pointer;
  assign written_gold = gold_written;
  assign written_gate = gate_written;
  assign slot_gold = {gold_g_slot_2_data,
                      gold_g_slot_1_data,
                      gold_g_slot_0_data};
  assign slot_gate = {gate_g_slot_2_data,
                      gate_g_slot_1_data,
                      gate_g_slot_0_data};

  always @(*) begin
    if (reset_done) begin
      assert ($onehot(pointer_gold));
      assert ((pointer_gate & pointer_gold) == pointer_gold);
      assert (pointer_gate[0]);
      assert ($onehot0(written_gold));
      assert ((written_gate & written_gold) == written_gold);
      assert ((written_gate == 3'b000) == (written_gold == 3'b000));
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar j = 0; j < 3; j++) begin : g_pair
      always @(*) begin
        if (reset_done && written_gate[s] && written_gold[j]) begin
          assert (slot_gate[s] == slot_gold[j]);
        end
      end
    end
  end

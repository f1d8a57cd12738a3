// Cluster model
module rtr_fabric_tb_cluster
  import rtr_pkg::*;
  import rtr_fabric_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              unit_rst_n,
  input  int                cycle,

  input  int                credit_delay,
  input  logic              drain_enable,
  input  logic              answer_enable,
  input  logic              silent,
  input  logic              duplicate,
  input  int                answer_latency,
  input  logic              inject_valid,
  input  logic              inject_vn,
  input  logic [TAG_W-1:0]  inject_tag,
  input  logic [FLIT_W-1:0] inject_data,
  input  logic              flood,
  input  logic              flood_vn,
  input  logic [IDS-1:0]    virus_marks,
  input  logic [IDS-1:0]    virus_phases,

  input  logic              tx_valid,
  input  logic [FLIT_W-1:0] tx_data,
  input  logic [SIDE_W-1:0] tx_side,
  output logic              tx_credit,
  output logic              rx_valid,
  output logic              rx_vn,
  output logic [FLIT_W-1:0] rx_data,
  output logic [SIDE_W-1:0] rx_side,
  input  logic              rx_credit,

  output logic              report_valid,
  output logic [TAG_W-1:0]  report_tag,
  output logic [FLIT_W-1:0] report_head,
  output int                report_flits,
  output logic [FLIT_W-1:0] report_digest,
  output logic              answer_valid,
  output logic [ID_W-1:0]   answer_id,
  output int                held_flits,
  output int                received_flits,
  output int                rx_credits,
  output int                waiting_answers,
  output int                open_packets,
  output int                flood_sent [2],
  output int                errors
);

  typedef struct {
    int                due;
    logic              vn;
    logic [TAG_W-1:0]  tag;
    logic [ID_W-1:0]   id;
    logic [FLIT_W-1:0] data;
  } outgoing_t;

  logic [FLIT_W-1:0] slot_data [$];
  logic [SIDE_W-1:0] slot_side [$];
  outgoing_t         answers [$];
  outgoing_t         injections [$];

  logic              open [TAGS];
  logic [FLIT_W-1:0] open_head [TAGS];
  int                open_flits [TAGS];
  logic [FLIT_W-1:0] open_digest [TAGS];

  int   active_edges;
  int   delay_left;
  int   initial_left;
  int   owed;
  int   credits;
  int   received;
  int   pulses_owed;
  int   flooded [2];
  logic sent_previous;

  initial begin
    errors = 0;
  end

  // Report a protocol error
  function automatic void complain(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d cluster %0d: %s", cycle, INDEX, text);
    end
  endfunction

  // Clear on reset
  task automatic reset_state();
    slot_data.delete();
    slot_side.delete();
    answers.delete();
    injections.delete();
    for (int t = 0; t < TAGS; t++) begin
      open[t] = 1'b0;
    end
    active_edges = 0;
    delay_left = credit_delay;
    initial_left = CLUSTER_SLOTS;
    owed = 0;
    credits = 0;
    received = 0;
    pulses_owed = SLOTS;
    flooded[0] = 0;
    flooded[1] = 0;
    sent_previous = 1'b0;
    rx_valid <= 1'b0;
  endtask

  // Count local_rx credits.
  // The fabric owes the three initial pulses from cycle D and one more for each flit sent, and pays
  // one per cycle, so a credit for a flit sent on an initial credit waits behind the initial pulses.
  task automatic take_credit();
    int owed_now;
    if (active_edges < 1) begin
      return;
    end
    owed_now = pulses_owed + int'(sent_previous);
    if (rx_credit && owed_now == 0) begin
      complain("local_rx credit pulse with no credit owed");
    end else if (!rx_credit && owed_now > 0) begin
      complain($sformatf("no local_rx credit pulse in cycle D+%0d with %0d owed", active_edges - 1, owed_now));
    end
    pulses_owed = (rx_credit && owed_now > 0) ? owed_now - 1 : owed_now;
    if (rx_credit) begin
      credits++;
    end
    if (credits > SLOTS) begin
      complain($sformatf("%0d local_rx credits held, more than the fabric's three slots", credits));
    end
  endtask

  // Store an arriving request flit
  task automatic take_flit();
    if (!tx_valid) begin
      return;
    end
    received++;
    if (slot_data.size() >= CLUSTER_SLOTS) begin
      complain("request flit arrived with all four slots full");
      return;
    end
    slot_data.push_back(tx_data);
    slot_side.push_back(tx_side);
  endtask

  // Reassemble one flit by its tag
  task automatic take_packet_flit(input logic [FLIT_W-1:0] data, input logic [SIDE_W-1:0] side);
    logic [TAG_W-1:0] tag;
    outgoing_t answer;

    tag = side[TAG_W-1:0];
    if (side[SIDE_HEAD]) begin
      if (open[tag]) begin
        complain($sformatf("head flit for tag %0d while a packet with that tag is open", tag));
      end
      open[tag] = 1'b1;
      open_head[tag] = data;
      open_flits[tag] = 1;
      open_digest[tag] = DIGEST_START;
    end else if (!open[tag]) begin
      complain($sformatf("payload flit for tag %0d with no open packet", tag));
      return;
    end else begin
      open_flits[tag]++;
      open_digest[tag] = digest_step(open_digest[tag], data);
    end
    if (!side[SIDE_TAIL]) begin
      return;
    end

    open[tag] = 1'b0;
    report_valid <= 1'b1;
    report_tag <= tag;
    report_head <= open_head[tag];
    report_flits <= open_flits[tag];
    report_digest <= open_digest[tag];
    if (silent) begin
      return;
    end
    answer.due = cycle + answer_latency;
    answer.vn = 1'b1;
    answer.tag = tag;
    answer.id = open_head[tag][ID_LSB +: ID_W];
    if (virus_marks[answer.id]) begin
      answer.data = virus_answer(INDEX, virus_phases[answer.id]);
    end else begin
      answer.data = partial_sum(INDEX, tag, answer.id, open_digest[tag]);
    end
    answers.push_back(answer);
    if (duplicate) begin
      answer.due++;
      answers.push_back(answer);
    end
  endtask

  // Drain one slot
  task automatic drain_slot();
    logic [FLIT_W-1:0] data;
    logic [SIDE_W-1:0] side;
    if (!drain_enable || slot_data.size() == 0) begin
      return;
    end
    data = slot_data.pop_front();
    side = slot_side.pop_front();
    owed++;
    take_packet_flit(data, side);
  endtask

  // Return one local_tx credit per cycle
  task automatic return_credit();
    if (delay_left > 0) begin
      delay_left--;
    end else if (initial_left > 0) begin
      tx_credit <= 1'b1;
      initial_left--;
    end else if (owed > 0) begin
      tx_credit <= 1'b1;
      owed--;
    end
  endtask

  // Send an injected flit, a due answer or a stray flood flit
  task automatic send_flit();
    outgoing_t flit;
    logic is_answer;
    rx_valid <= 1'b0;
    if (credits == 0) begin
      return;
    end
    if (injections.size() > 0) begin
      flit = injections.pop_front();
      is_answer = 1'b0;
    end else if (answer_enable && answers.size() > 0 && answers[0].due <= cycle + 1) begin
      flit = answers.pop_front();
      is_answer = 1'b1;
    end else if (flood) begin
      // Flood flits carry any tag, since they are sent only while the fabric holds no reduction.
      flit.vn = flood_vn;
      flit.tag = TAG_W'(cycle);
      flit.id = '0;
      flit.data = {4{32'(cycle) * 32'h9e37_79b1}};
      is_answer = 1'b0;
      flooded[flood_vn]++;
    end else begin
      return;
    end
    credits--;
    rx_valid <= 1'b1;
    rx_vn <= flit.vn;
    rx_data <= flit.data;
    rx_side <= {1'b1, 1'b1, flit.tag};
    answer_valid <= is_answer;
    answer_id <= flit.id;
  endtask

  // Run one cycle
  always @(posedge clk) begin
    outgoing_t injected;
    report_valid <= 1'b0;
    answer_valid <= 1'b0;
    tx_credit <= 1'b0;
    if (!unit_rst_n) begin
      reset_state();
    end else begin
      if (inject_valid) begin
        injected.due = 0;
        injected.vn = inject_vn;
        injected.tag = inject_tag;
        injected.id = '0;
        injected.data = inject_data;
        injections.push_back(injected);
      end
      take_credit();
      take_flit();
      drain_slot();
      return_credit();
      sent_previous = rx_valid;
      send_flit();
      active_edges++;
    end
    held_flits <= slot_data.size();
    received_flits <= received;
    rx_credits <= credits;
    waiting_answers <= answers.size() + injections.size();
    open_packets <= count_open();
    flood_sent[0] <= flooded[0];
    flood_sent[1] <= flooded[1];
  end

  // Count open packets
  function automatic int count_open();
    int count = 0;
    for (int t = 0; t < TAGS; t++) begin
      count += int'(open[t]);
    end
    return count;
  endfunction

endmodule

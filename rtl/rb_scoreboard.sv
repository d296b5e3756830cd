// Answer scoreboard

module rb_scoreboard #(
  parameter int NUM_LAYERS = 6
) (
  input  logic                     clk,
  input  logic                     rst_clk_n,
  input  logic                     scan_en,
  input  logic [15:0]              cfg_answer_timeout,
  input  logic [NUM_LAYERS-1:0]    cfg_layer_disable,

  // Events and requests
  input  logic                     event_close,
  input  logic [11:0]              event_tag,
  output logic                     scoreboard_free,
  input  logic                     request_taken,
  input  logic [2:0]               request_layer,
  input  logic                     request_final,

  // Answers
  input  logic [NUM_LAYERS-1:0]    ans_valid,
  output logic [NUM_LAYERS-1:0]    ans_ready,
  input  logic [12*NUM_LAYERS-1:0] ans_tag,
  input  logic [NUM_LAYERS-1:0]    ans_error,

  // Retire
  output logic                     ret_valid,
  input  logic                     ret_ready,
  output logic [11:0]              ret_tag,
  output logic [2*NUM_LAYERS-1:0]  ret_status,

  // Counter increments
  output logic [2:0]               inc_answers_unmatched,
  output logic                     inc_events_timed_out
);

  localparam int ENTRIES = 16;

  logic                        scoreboard_clk;
  logic                        scoreboard_enable;

  logic                        close_seen;
  logic [11:0]                 close_tag;
  logic [NUM_LAYERS-1:0]       close_disable;
  logic [3:0]                  head;
  logic [3:0]                  tail;
  logic                        request_seen;
  logic [2:0]                  request_seen_layer;
  logic                        request_seen_final;
  logic                        request_last;
  logic                        request_passing;
  logic [3:0]                  request_entry;
  logic [2:0]                  request_count;
  logic [4:0]                  occupancy;
  logic [4:0]                  occupancy_next;
  logic                        scoreboard_full;

  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_sent;
  logic [ENTRIES-1:0]          entry_expired;
  logic [11:0]                 entry_tag [ENTRIES];
  logic [NUM_LAYERS-1:0]       entry_answered [ENTRIES];
  logic [NUM_LAYERS-1:0]       entry_error [ENTRIES];
  logic [NUM_LAYERS-1:0]       entry_settled [ENTRIES];
  logic [ENTRIES-1:0]          entry_unrequested;
  logic [15:0]                 entry_elapsed [ENTRIES];
  logic [ENTRIES-1:0]          entry_counting;
  logic [ENTRIES-1:0]          entry_closing;
  logic [ENTRIES-1:0]          entry_requested [NUM_LAYERS];

  logic [15:0]                 answer_timeout;
  logic                        answer_timeout_zero;
  logic [NUM_LAYERS-1:0]       answer_valid;
  logic [11:0]                 answer_tag [NUM_LAYERS];
  logic [NUM_LAYERS-1:0]       answer_error;
  logic [ENTRIES-1:0]          answer_match [NUM_LAYERS];
  logic [NUM_LAYERS-1:0]       match_valid;
  logic [NUM_LAYERS-1:0]       match_error;
  logic [ENTRIES-1:0]          match_entries [NUM_LAYERS];
  logic [ENTRIES-1:0]          answer_hit [NUM_LAYERS];
  logic [ENTRIES-1:0]          answer_pick [NUM_LAYERS];
  logic [NUM_LAYERS-1:0]       answer_unmatched;
  logic [2:0]                  unmatched_count;
  logic [ENTRIES-1:0]          from_head;

  logic                        head_settled;
  logic                        head_recording;
  logic                        head_done;
  logic                        retire;
  logic [2*NUM_LAYERS-1:0]     retire_status;
  logic                        skid_valid;
  logic [11:0]                 skid_tag;
  logic [2*NUM_LAYERS-1:0]     skid_status;
  logic                        retire_taken;

  // Gate the scoreboard clock
  assign scoreboard_enable = event_close
                           | close_seen
                           | (|entry_valid)
                           | (|answer_valid)
                           | (|match_valid)
                           | request_seen
                           | ret_valid
                           | (inc_answers_unmatched != 3'd0)
                           | inc_events_timed_out;

  rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (scoreboard_enable),
    .test_enable (scan_en),
    .gated_clk   (scoreboard_clk)
  );

  // Take answers whenever out of reset
  // The answer registers run on the free clock, so no answer port reaches the clock-gate enable. The gated clock
  // runs from the edge after a handshake, and the tag and error values loaded between answers are never used.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ans_ready <= '0;
      answer_valid <= '0;
    end else begin
      ans_ready <= '1;
      answer_valid <= ans_valid & ans_ready;
    end
  end

  for (genvar p = 0; p < NUM_LAYERS; p++) begin : g_answer_register
    always_ff @(posedge clk) begin
      answer_tag[p] <= ans_tag[12*p +: 12];
      answer_error[p] <= ans_error[p];
    end
  end

  // Register the request handshake
  // req_ready arrives late from the north port, so the request count follows one edge behind the handshake.
  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      request_seen <= 1'b0;
      request_seen_final <= 1'b0;
    end else begin
      request_seen <= request_taken;
      request_seen_final <= request_final;
    end
  end

  always_ff @(posedge scoreboard_clk) begin
    request_seen_layer <= request_layer;
  end

  assign request_last = request_seen & request_seen_final;

  // Mark the settled layers, answered or disabled
  // A disabled layer holds its error bit set and its answered bit clear from allocation on, and no answer is ever
  // recorded for it.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_settled
    assign entry_settled[i] = entry_answered[i] | entry_error[i];
    assign entry_unrequested[i] = entry_valid[i] & (&(entry_error[i] & ~entry_answered[i]));
  end

  // Mark the layers whose request was taken before the current edge
  for (genvar p = 0; p < NUM_LAYERS; p++) begin : g_requested
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign entry_requested[p][i] = entry_sent[i] | ((request_entry == 4'(i)) & (request_count > 3'(p)));
    end
  end

  // Match each answer by tag against the entries as they stand at its handshake edge
  // The tag compare gets a stage of its own. The request and answered bits are checked one edge later, when the
  // request count has caught up with the answer's handshake edge and the previous answers on the same port are
  // recorded. An entry allocated in between was free at the handshake edge and has no match.
  for (genvar p = 0; p < NUM_LAYERS; p++) begin : g_match
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign answer_match[p][i] = answer_valid[p]
                                & entry_valid[i]
                                & ~entry_expired[i]
                                & (entry_tag[i] == answer_tag[p]);
    end
  end

  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      match_valid <= '0;
    end else begin
      match_valid <= answer_valid;
    end
  end

  always_ff @(posedge scoreboard_clk) begin
    match_error <= answer_error;
    for (int p = 0; p < NUM_LAYERS; p++) begin
      match_entries[p] <= answer_match[p];
    end
  end

  // Record each answer in one entry, the oldest first
  // Two waiting entries share a tag only after a tag error, and then the older one takes the answer.
  assign from_head = {ENTRIES{1'b1}} << head;

  for (genvar p = 0; p < NUM_LAYERS; p++) begin : g_record
    logic [ENTRIES-1:0] hit_from_head;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign answer_hit[p][i] = match_entries[p][i] & entry_requested[p][i] & ~entry_answered[i][p]
                              & ~entry_error[i][p];
    end

    assign hit_from_head = answer_hit[p] & from_head;
    assign answer_pick[p] = (hit_from_head != '0) ? (hit_from_head & (~hit_from_head + 1'b1))
                                                   : (answer_hit[p] & (~answer_hit[p] + 1'b1));
    assign answer_unmatched[p] = match_valid[p] & (answer_hit[p] == '0);
  end

  // Count the dropped answers
  always_comb begin
    unmatched_count = 3'd0;
    for (int p = 0; p < NUM_LAYERS; p++) begin
      unmatched_count = unmatched_count + {2'd0, answer_unmatched[p]};
    end
  end

  // Pick the retire word
  assign head_settled = &entry_settled[head];

  // Hold a timed-out entry while an answer taken before its timeout is still being recorded
  // An answer on a layer that the entry has disabled is dropped, so it holds nothing.
  always_comb begin
    head_recording = 1'b0;
    for (int p = 0; p < NUM_LAYERS; p++) begin
      head_recording = head_recording
                     | (match_entries[p][head] & (entry_answered[head][p] | ~entry_error[head][p]));
    end
  end

  assign head_done = entry_valid[head] & (head_settled | (entry_expired[head] & ~head_recording));
  assign retire = head_done & ~(ret_valid & skid_valid);

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_status
    assign retire_status[2*l +: 2] = {~entry_answered[head][l], entry_error[head][l]};
  end

  // Copy the answer timeout next to its comparators
  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      answer_timeout <= 16'd1024;
    end else begin
      answer_timeout <= cfg_answer_timeout;
    end
  end

  assign answer_timeout_zero = (answer_timeout == 16'd0);

  // Count cycles after the last request
  // An entry is marked sent one edge after its last request's handshake, and that edge already counts one cycle,
  // so it times out on the same edge as if it had been marked at the handshake. A timeout of zero expires it there.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_counting
    assign entry_counting[i] = entry_valid[i] & entry_sent[i] & ~entry_expired[i] & ~(&entry_settled[i]);
    assign entry_closing[i] = request_last & (request_entry == 4'(i));
  end

  // Update the entries
  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      entry_valid <= '0;
      entry_sent <= '0;
      entry_expired <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_answered[i] <= '0;
        entry_elapsed[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_counting[i] && (entry_elapsed[i] >= answer_timeout)) begin
          entry_expired[i] <= 1'b1;
        end
        if (entry_closing[i]) begin
          entry_sent[i] <= 1'b1;
        end
        if (entry_closing[i] && answer_timeout_zero) begin
          entry_expired[i] <= 1'b1;
        end
        entry_elapsed[i] <= entry_elapsed[i] + {15'd0, entry_counting[i] | entry_closing[i]};
        for (int p = 0; p < NUM_LAYERS; p++) begin
          if (answer_pick[p][i]) begin
            entry_answered[i][p] <= 1'b1;
          end
        end
      end
      if (retire) begin
        entry_valid[head] <= 1'b0;
      end
      if (close_seen) begin
        entry_valid[tail] <= 1'b1;
        entry_sent[tail] <= 1'b0;
        entry_expired[tail] <= 1'b0;
        entry_answered[tail] <= '0;
        entry_elapsed[tail] <= 16'd0;
      end
    end
  end

  always_ff @(posedge scoreboard_clk) begin
    if (event_close) begin
      close_tag <= event_tag;
    end
    if (close_seen) begin
      entry_tag[tail] <= close_tag;
      entry_error[tail] <= close_disable;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int p = 0; p < NUM_LAYERS; p++) begin
        if (answer_pick[p][i]) begin
          entry_error[i][p] <= match_error[p];
        end
      end
    end
  end

  // Copy the disable set at close
  // The copy is taken at every close, also while the aclk domain is in reset, when the register reads 0.
  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      close_disable <= '0;
    end else if (event_close) begin
      close_disable <= cfg_layer_disable;
    end
  end

  // Move the pointers
  // The request pointer passes over an entry with no enabled layer one edge after it reaches it, which is before
  // the next event's first request is seen, because the collector ends such an event only with its output free.
  assign request_passing = entry_unrequested[request_entry];

  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      close_seen <= 1'b0;
      head <= 4'd0;
      tail <= 4'd0;
      request_entry <= 4'd0;
      request_count <= 3'd0;
    end else begin
      close_seen <= event_close;
      if (close_seen) begin
        tail <= tail + 4'd1;
      end
      if (retire) begin
        head <= head + 4'd1;
      end
      if (request_seen) begin
        if (request_seen_final) begin
          request_entry <= request_entry + 4'd1;
          request_count <= 3'd0;
        end else begin
          request_count <= request_seen_layer + 3'd1;
        end
      end else if (request_passing) begin
        request_entry <= request_entry + 4'd1;
      end
    end
  end

  // Count entries up to the retire handshake
  // A close allocates its entry one edge late, as in the collector, and no answer can match it before then.
  assign retire_taken = ret_valid & ret_ready;
  assign occupancy_next = occupancy + {4'd0, close_seen} - {4'd0, retire_taken};

  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      occupancy <= 5'd0;
      scoreboard_full <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      scoreboard_full <= occupancy_next[4];
    end
  end

  assign scoreboard_free = ~scoreboard_full;

  // Queue two retire words
  // The second word lets the retire port run back to back without taking ret_ready into the entry logic.
  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ret_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (retire_taken) begin
      ret_valid <= skid_valid | retire;
      skid_valid <= 1'b0;
    end else if (retire) begin
      ret_valid <= 1'b1;
      skid_valid <= ret_valid;
    end
  end

  always_ff @(posedge scoreboard_clk) begin
    if (retire_taken) begin
      if (skid_valid) begin
        ret_tag <= skid_tag;
        ret_status <= skid_status;
      end else begin
        ret_tag <= entry_tag[head];
        ret_status <= retire_status;
      end
    end else if (retire && !ret_valid) begin
      ret_tag <= entry_tag[head];
      ret_status <= retire_status;
    end
    if (retire) begin
      skid_tag <= entry_tag[head];
      skid_status <= retire_status;
    end
  end

  // Register the counter increments
  always_ff @(posedge scoreboard_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      inc_answers_unmatched <= 3'd0;
      inc_events_timed_out <= 1'b0;
    end else begin
      inc_answers_unmatched <= unmatched_count;
      inc_events_timed_out <= retire & ~head_settled;
    end
  end

endmodule

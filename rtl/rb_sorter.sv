// Seed sorter

module rb_sorter (
  input  logic          clk,
  input  logic          rst_clk_n,
  input  logic          scan_en,

  // Queue heads from the ingest
  input  logic [2:0]    own_head_valid,
  input  logic [143:0]  own_head_word,
  output logic [1:0]    own_pop_count,
  input  logic          west_head_valid,
  input  logic [35:0]   west_head_word,
  input  logic          west_head_current,
  input  logic          west_head_behind,
  input  logic [11:0]   west_head_tag,
  input  logic          west_head_current_next,
  input  logic          west_head_behind_next,
  output logic          west_pop,
  input  logic          east_head_valid,
  input  logic [35:0]   east_head_word,
  input  logic          east_head_current,
  input  logic          east_head_behind,
  input  logic [11:0]   east_head_tag,
  input  logic          east_head_current_next,
  input  logic          east_head_behind_next,
  output logic          east_pop,

  // Configuration
  input  logic          cfg_west_enable,
  input  logic          cfg_east_enable,
  input  logic [5:0]    cfg_share_timeout,

  // Close and the open tag
  input  logic          close_allowed,
  output logic          event_close,
  output logic [11:0]   event_tag,
  output logic [11:0]   event_next_tag,
  output logic          status_event_open,
  output logic [1:0]    share_hold,
  output logic          share_commit,
  output logic [1:0]    share_replay,

  // First entry after this edge's insertions, and the registered entries, to the seed buffer
  output logic          top_candidate,
  output logic [11:0]   top_et,
  output logic [9:0]    top_eta,
  output logic [13:0]   top_phi,
  output logic [15:0]   sorted_valid,
  output logic [191:0]  sorted_et,
  output logic [159:0]  sorted_eta,
  output logic [223:0]  sorted_phi,
  input  logic          seed_busy,
  output logic          unit_clk,

  // Counter increments
  output logic          inc_events_closed,
  output logic          inc_share_stale_w,
  output logic          inc_share_stale_e,
  output logic          inc_share_timeout_w,
  output logic          inc_share_timeout_e
);

  localparam int ENTRIES = 16;
  localparam int SLOTS = 3;
  localparam int KEY_WIDTH = 14;
  localparam int RECORD_WIDTH = 1 + KEY_WIDTH + 10 + 14;
  localparam logic [4:0] CLOSE_SPACING = 5'd20;

  // Entry and candidate records: valid [38], key [37:24] (E_T [37:26], source rank [25:24]), eta [23:14],
  // phi [13:0]
  logic [RECORD_WIDTH-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_live;
  logic [RECORD_WIDTH-2:0] entry_data [ENTRIES];
  logic [RECORD_WIDTH-1:0] candidate [SLOTS];
  logic [RECORD_WIDTH-1:0] merged [ENTRIES];
  logic [KEY_WIDTH-1:0]    entry_key [ENTRIES];
  logic [KEY_WIDTH-1:0]    candidate_key [SLOTS];

  logic [SLOTS-1:0]        candidate_valid;
  logic [35:0]             candidate_et;
  logic [5:0]              candidate_rank;
  logic [29:0]             candidate_eta;
  logic [41:0]             candidate_phi;

  logic                    event_open;
  logic [11:0]             open_tag;
  logic [11:0]             next_tag;
  logic                    own_last_taken;
  logic                    west_end_taken;
  logic                    east_end_taken;
  logic                    slots_busy;
  logic                    stale_west;
  logic                    stale_east;
  logic                    restart;

  logic [SLOTS-1:0]        beats [ENTRIES];
  logic [3:0]              shift [ENTRIES];
  logic [ENTRIES-1:0]      landing [SLOTS];
  logic [1:0]              ahead [SLOTS];
  logic [2:0]              offset [SLOTS];
  logic [SLOTS:0]          take_entry [ENTRIES];
  logic [SLOTS-1:0]        take_candidate [ENTRIES];
  logic                    slot0_ahead_slot1;
  logic                    slot0_ahead_slot2;
  logic                    slot1_ahead_slot2;

  logic [5:0]              timer;
  logic [4:0]              since_close;
  logic                    timed_out;
  logic                    west_done;
  logic                    east_done;
  logic                    close;
  logic                    close_q;
  logic                    close_allowed_q;
  logic                    west_enable;
  logic                    east_enable;
  logic [5:0]              share_timeout;
  logic                    gate_enable;

  // Unit clock gate, shared with the seed buffer
  assign gate_enable = slots_busy | own_last_taken | (since_close != CLOSE_SPACING) | seed_busy |
                       inc_events_closed | inc_share_timeout_w | inc_share_timeout_e;

  rb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Open tag and candidate slots
  rb_candidate_slots u_slots (
    .clk                    (unit_clk),
    .rst_clk_n              (rst_clk_n),
    .own_head_valid         (own_head_valid),
    .own_head_word          (own_head_word),
    .own_pop_count          (own_pop_count),
    .west_head_valid        (west_head_valid),
    .west_head_word         (west_head_word),
    .west_head_current      (west_head_current),
    .west_head_behind       (west_head_behind),
    .west_head_tag          (west_head_tag),
    .west_head_current_next (west_head_current_next),
    .west_head_behind_next  (west_head_behind_next),
    .west_pop               (west_pop),
    .east_head_valid        (east_head_valid),
    .east_head_word         (east_head_word),
    .east_head_current      (east_head_current),
    .east_head_behind       (east_head_behind),
    .east_head_tag          (east_head_tag),
    .east_head_current_next (east_head_current_next),
    .east_head_behind_next  (east_head_behind_next),
    .east_pop               (east_pop),
    .west_enable            (west_enable),
    .east_enable            (east_enable),
    .close                  (close),
    .candidate_valid        (candidate_valid),
    .candidate_et           (candidate_et),
    .candidate_rank         (candidate_rank),
    .candidate_eta          (candidate_eta),
    .candidate_phi          (candidate_phi),
    .event_open             (event_open),
    .open_tag               (open_tag),
    .next_tag               (next_tag),
    .own_last_taken         (own_last_taken),
    .west_end_taken         (west_end_taken),
    .east_end_taken         (east_end_taken),
    .restart                (restart),
    .share_hold             (share_hold),
    .share_commit           (share_commit),
    .share_replay           (share_replay),
    .stale_west             (stale_west),
    .stale_east             (stale_east),
    .busy                   (slots_busy)
  );

  // Assemble candidate records
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      candidate_key[j] = {candidate_et[12*j +: 12], candidate_rank[2*j +: 2]};
      candidate[j] = {candidate_valid[j], candidate_key[j], candidate_eta[10*j +: 10], candidate_phi[14*j +: 14]};
    end
  end

  // Split entry records. In the cycle after a close the entries still hold the closed event for the seed buffer,
  // and the candidates of the next event are inserted as if the entries were empty.
  assign entry_live = entry_valid & ~{ENTRIES{close_q}};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry[i] = {entry_live[i], entry_data[i]};
      entry_key[i] = entry_data[i][37:24];
    end
  end

  // Compare every candidate with every entry.
  // An entry stays ahead of a candidate with an equal key, because the entry arrived first.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        beats[i][j] = candidate_valid[j] & (~entry_live[i] | (candidate_key[j] > entry_key[i]));
      end
    end
  end

  // Order the candidates among themselves, the lower slot first on equal keys
  assign slot0_ahead_slot1 = candidate_key[0] >= candidate_key[1];
  assign slot0_ahead_slot2 = candidate_key[0] >= candidate_key[2];
  assign slot1_ahead_slot2 = candidate_key[1] >= candidate_key[2];

  assign ahead[0][0] = candidate_valid[1] & ~slot0_ahead_slot1;
  assign ahead[0][1] = candidate_valid[2] & ~slot0_ahead_slot2;
  assign ahead[1][0] = candidate_valid[0] & slot0_ahead_slot1;
  assign ahead[1][1] = candidate_valid[2] & ~slot1_ahead_slot2;
  assign ahead[2][0] = candidate_valid[0] & slot0_ahead_slot2;
  assign ahead[2][1] = candidate_valid[1] & slot1_ahead_slot2;

  // Count candidates ahead of each candidate, one-hot
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      offset[j][0] = ~ahead[j][0] & ~ahead[j][1];
      offset[j][1] = ahead[j][0] ^ ahead[j][1];
      offset[j][2] = ahead[j][0] & ahead[j][1];
    end
  end

  // Count candidates ahead of each entry, one-hot
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      shift[i][0] = ~beats[i][0] & ~beats[i][1] & ~beats[i][2];
      shift[i][1] = (beats[i][0] & ~beats[i][1] & ~beats[i][2]) |
                    (~beats[i][0] & beats[i][1] & ~beats[i][2]) |
                    (~beats[i][0] & ~beats[i][1] & beats[i][2]);
      shift[i][2] = (beats[i][0] & beats[i][1] & ~beats[i][2]) |
                    (beats[i][0] & ~beats[i][1] & beats[i][2]) |
                    (~beats[i][0] & beats[i][1] & beats[i][2]);
      shift[i][3] = beats[i][0] & beats[i][1] & beats[i][2];
    end
  end

  // Find the first entry that each candidate goes ahead of
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      landing[j][0] = beats[0][j];
      for (int i = 1; i < ENTRIES; i++) begin
        landing[j][i] = beats[i][j] & ~beats[i-1][j];
      end
    end
  end

  // Select the source of each position
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      take_entry[k] = '0;
      for (int m = 0; m <= SLOTS; m++) begin
        if (k >= m) begin
          take_entry[k][m] = shift[k-m][m];
        end
      end
      for (int j = 0; j < SLOTS; j++) begin
        take_candidate[k][j] = 1'b0;
        for (int c = 0; c < SLOTS; c++) begin
          if (k >= c) begin
            take_candidate[k][j] = take_candidate[k][j] | (offset[j][c] & landing[j][k-c]);
          end
        end
      end
    end
  end

  // Place entries and candidates at their new positions
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      merged[k] = '0;
      for (int m = 0; m <= SLOTS; m++) begin
        if (k >= m) begin
          merged[k] = merged[k] | ({RECORD_WIDTH{take_entry[k][m]}} & entry[k-m]);
        end
      end
      for (int j = 0; j < SLOTS; j++) begin
        merged[k] = merged[k] | ({RECORD_WIDTH{take_candidate[k][j]}} & candidate[j]);
      end
    end
  end

  // Stage the side enables and the share timeout on clk.
  // The close decision then starts from local registers, and it acts on a register value one clk cycle after it
  // changes, like the ingest.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      west_enable <= 1'b0;
      east_enable <= 1'b0;
      share_timeout <= 6'd48;
    end else begin
      west_enable <= cfg_west_enable;
      east_enable <= cfg_east_enable;
      share_timeout <= cfg_share_timeout;
    end
  end

  // Decide the close
  assign timed_out = own_last_taken & (timer >= share_timeout);
  assign west_done = ~west_enable | west_end_taken | timed_out;
  assign east_done = ~east_enable | east_end_taken | timed_out;
  assign close = own_last_taken & west_done & east_done & (since_close == CLOSE_SPACING) & close_allowed_q;

  // Register the permission from the north band.
  // It comes from the collector and scoreboard across the die, and closes are at least 20 cycles apart,
  // so a copy one cycle old never lets a close through that the current value would refuse.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      close_allowed_q <= 1'b0;
    end else begin
      close_allowed_q <= close_allowed;
    end
  end

  // Count cycles since the own last word and since the previous close
  always_ff @(posedge unit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      timer <= 6'd0;
      since_close <= CLOSE_SPACING;
    end else begin
      if (!own_last_taken || close) begin
        timer <= 6'd0;
      end else if (timer != 6'd63) begin
        timer <= timer + 6'd1;
      end
      if (close) begin
        since_close <= 5'd1;
      end else if (since_close != CLOSE_SPACING) begin
        since_close <= since_close + 5'd1;
      end
    end
  end

  // Insert. The seed buffer copies the entries one edge after the close, and the same edge replaces them with the
  // candidates taken at the close edge. A restart drops the entries.
  always_ff @(posedge unit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      close_q <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= 1'b0;
        entry_data[i] <= '0;
      end
    end else begin
      close_q <= close;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= merged[i][38] & ~restart;
        entry_data[i] <= merged[i][37:0];
      end
    end
  end

  // Register the counter increments
  always_ff @(posedge unit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      inc_events_closed <= 1'b0;
      inc_share_timeout_w <= 1'b0;
      inc_share_timeout_e <= 1'b0;
    end else begin
      inc_events_closed <= close;
      inc_share_timeout_w <= close & west_enable & ~west_end_taken;
      inc_share_timeout_e <= close & east_enable & ~east_end_taken;
    end
  end

  // Close and entries to the seed buffer
  assign event_close = close;
  assign event_tag = open_tag;
  assign event_next_tag = next_tag;
  assign status_event_open = event_open;
  assign inc_share_stale_w = stale_west;
  assign inc_share_stale_e = stale_east;

  // Any valid candidate fills the first position, so the seed buffer forms its valid bit without a comparison
  assign top_candidate = |candidate_valid;
  assign top_et = merged[0][37:26];
  assign top_eta = merged[0][23:14];
  assign top_phi = merged[0][13:0];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      sorted_valid[k] = entry_valid[k];
      sorted_et[12*k +: 12] = entry_data[k][37:26];
      sorted_eta[10*k +: 10] = entry_data[k][23:14];
      sorted_phi[14*k +: 14] = entry_data[k][13:0];
    end
  end

endmodule

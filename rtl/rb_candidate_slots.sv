// Candidate slots and open tag

module rb_candidate_slots (
  input  logic          clk,
  input  logic          rst_clk_n,

  // Own heads: E_T [11:0], eta [21:12], phi [33:22], tag [45:34], last [46], cluster [47].
  // Share heads: the same cluster fields, last [34], end [35].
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

  // Side enables and the close decision
  input  logic          west_enable,
  input  logic          east_enable,
  input  logic          close,

  // Candidate registers: slot 0 own, slot 1 west or own, slot 2 east or own
  output logic [2:0]    candidate_valid,
  output logic [35:0]   candidate_et,
  output logic [5:0]    candidate_rank,
  output logic [29:0]   candidate_eta,
  output logic [41:0]   candidate_phi,

  // Open event
  output logic          event_open,
  output logic [11:0]   open_tag,
  output logic [11:0]   next_tag,
  output logic          own_last_taken,
  output logic          west_end_taken,
  output logic          east_end_taken,
  output logic          restart,

  // Share words taken before the first own word stay queued until it commits or replays them
  output logic [1:0]    share_hold,
  output logic          share_commit,
  output logic [1:0]    share_replay,

  // Share words dropped at the heads
  output logic          stale_west,
  output logic          stale_east,

  output logic          busy
);

  localparam logic [1:0] RANK_OWN = 2'd2;
  localparam logic [1:0] RANK_WEST = 2'd1;
  localparam logic [1:0] RANK_EAST = 2'd0;
  localparam logic [1:0] FRAME_OWN = 2'b00;
  localparam logic [1:0] FRAME_WEST = 2'b11;
  localparam logic [1:0] FRAME_EAST = 2'b01;

  logic [47:0] own_word [3];
  logic [11:0] own_tag [3];
  logic [2:0]  own_last;
  logic [2:0]  own_cluster;

  logic [1:0]  side_valid;
  logic [35:0] side_word [2];
  logic [1:0]  side_enable;
  logic [1:0]  side_end_taken;
  logic [11:0] side_tag [2];
  logic [1:0]  side_current;
  logic [1:0]  side_behind;
  logic [1:0]  side_ended;
  logic [1:0]  side_opens;
  logic [1:0]  side_discard;
  logic [1:0]  side_accept;
  logic [1:0]  offer_cluster;
  logic [1:0]  offer_end;

  logic        own_free;
  logic        take_own0;
  logic        west_takes_own1;
  logic        east_takes_own1;
  logic        east_takes_own2;
  logic        take_own1;
  logic        popped_last;
  logic [11:0] judged_tag;
  logic        tag_change;
  logic [11:0] new_tag;
  logic [1:0]  end_counts;
  logic        share_opened;
  logic        speculative;
  logic [1:0]  side_held;
  logic        west_first;
  logic [11:0] new_next_tag;
  logic [11:0] tag_lead;
  logic        opened_ahead;

  // Split the heads
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      own_word[i] = own_head_word[48*i +: 48];
      own_tag[i] = own_word[i][45:34];
      own_last[i] = own_word[i][46];
      own_cluster[i] = own_word[i][47];
    end
  end

  assign side_valid = {east_head_valid, west_head_valid};
  assign side_word[0] = west_head_word;
  assign side_word[1] = east_head_word;
  assign side_enable = {east_enable, west_enable};
  assign side_end_taken = {east_end_taken, west_end_taken};
  assign side_tag[0] = west_head_tag;
  assign side_tag[1] = east_head_tag;

  // Judge the heads by the next tag at a close edge, whose compares the share inputs form beside the others
  assign side_current = close ? {east_head_current_next, west_head_current_next} :
                                {east_head_current, west_head_current};
  assign side_behind = close ? {east_head_behind_next, west_head_behind_next} :
                               {east_head_behind, west_head_behind};
  assign side_ended = side_end_taken & ~{2{close}};

  // Judge share heads by the state of the open event. With no event open, an own word taken opens its tag and the
  // heads wait a cycle. Otherwise the enabled west head opens its tag, or else the east head, and the other head
  // joins only with the same tag. While share words alone have opened the event, only heads of its tag are taken and
  // every other head waits, because the first own word can replay them. A disabled side that holds such words waits
  // too. No head moves before a replay. The own words' tags stay out of these terms, since the pops start the
  // longest paths of the slots.
  assign speculative = ~event_open | share_opened;
  assign west_first = side_valid[0] & side_enable[0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (!event_open) begin
        side_discard[s] = side_valid[s] & ~side_enable[s];
        side_accept[s] = side_valid[s] & side_enable[s] & ~take_own0;
      end else if (share_opened) begin
        side_discard[s] = side_valid[s] & ~side_enable[s] & ~side_held[s];
        side_accept[s] = side_valid[s] & side_enable[s] & side_current[s] & ~side_ended[s];
      end else begin
        side_discard[s] = side_valid[s] & ~share_replay[s] &
                          (~side_enable[s] | side_behind[s] | (side_current[s] & side_ended[s]));
        side_accept[s] = side_valid[s] & side_enable[s] & ~share_replay[s] & side_current[s] & ~side_ended[s];
      end
    end
    if (!event_open && !take_own0 && west_first && side_tag[1] != side_tag[0]) begin
      side_accept[1] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      offer_cluster[s] = side_accept[s] & ~side_word[s][35];
      offer_end[s] = side_accept[s] & side_word[s][34];
    end
  end

  assign west_pop = side_discard[0] | side_accept[0];
  assign east_pop = side_discard[1] | side_accept[1];

  // Fill idle share slots with own words, never past the own last word
  assign own_free = ~own_last_taken | close;
  assign take_own0 = own_free & own_head_valid[0];
  assign west_takes_own1 = take_own0 & ~own_last[0] & own_head_valid[1] & ~offer_cluster[0];
  assign east_takes_own1 = take_own0 & ~own_last[0] & own_head_valid[1] & offer_cluster[0] & ~offer_cluster[1];
  assign east_takes_own2 = west_takes_own1 & ~own_last[1] & own_head_valid[2] & ~offer_cluster[1];
  assign take_own1 = west_takes_own1 | east_takes_own1;

  assign own_pop_count = {1'b0, take_own0} + {1'b0, take_own1} + {1'b0, east_takes_own2};

  // Load the candidate registers, and keep the data of empty slots so the comparators stay quiet
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      candidate_valid <= 3'b000;
    end else begin
      candidate_valid[0] <= take_own0 & own_cluster[0];
      candidate_valid[1] <= (offer_cluster[0] & ~restart) | (west_takes_own1 & own_cluster[1]);
      candidate_valid[2] <= (offer_cluster[1] & ~restart) | (east_takes_own1 & own_cluster[1]) |
                            (east_takes_own2 & own_cluster[2]);
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      candidate_et <= '0;
      candidate_eta <= '0;
      candidate_phi <= '0;
      candidate_rank <= '0;
    end else begin
      if (take_own0) begin
        candidate_et[11:0] <= own_word[0][11:0];
        candidate_eta[9:0] <= own_word[0][21:12];
        candidate_phi[13:0] <= {FRAME_OWN, own_word[0][33:22]};
        candidate_rank[1:0] <= RANK_OWN;
      end

      if (offer_cluster[0]) begin
        candidate_et[23:12] <= west_head_word[11:0];
        candidate_eta[19:10] <= west_head_word[21:12];
        candidate_phi[27:14] <= {FRAME_WEST, west_head_word[33:22]};
        candidate_rank[3:2] <= RANK_WEST;
      end else if (west_takes_own1) begin
        candidate_et[23:12] <= own_word[1][11:0];
        candidate_eta[19:10] <= own_word[1][21:12];
        candidate_phi[27:14] <= {FRAME_OWN, own_word[1][33:22]};
        candidate_rank[3:2] <= RANK_OWN;
      end

      if (offer_cluster[1]) begin
        candidate_et[35:24] <= east_head_word[11:0];
        candidate_eta[29:20] <= east_head_word[21:12];
        candidate_phi[41:28] <= {FRAME_EAST, east_head_word[33:22]};
        candidate_rank[5:4] <= RANK_EAST;
      end else if (east_takes_own2) begin
        candidate_et[35:24] <= own_word[2][11:0];
        candidate_eta[29:20] <= own_word[2][21:12];
        candidate_phi[41:28] <= {FRAME_OWN, own_word[2][33:22]};
        candidate_rank[5:4] <= RANK_OWN;
      end else if (east_takes_own1) begin
        candidate_et[35:24] <= own_word[1][11:0];
        candidate_eta[29:20] <= own_word[1][21:12];
        candidate_phi[41:28] <= {FRAME_OWN, own_word[1][33:22]};
        candidate_rank[5:4] <= RANK_OWN;
      end
    end
  end

  // Find whether the latest own word taken this cycle is a last word
  always_comb begin
    if (east_takes_own2) begin
      popped_last = own_last[2];
    end else if (take_own1) begin
      popped_last = own_last[1];
    end else begin
      popped_last = own_last[0];
    end
  end

  // Judge own words by the next tag at a close edge
  assign judged_tag = close ? next_tag : open_tag;

  // An own word with another tag opens that tag, and the ends seen so far no longer count
  assign tag_change = take_own0 &
                      (~event_open | (own_tag[0] != judged_tag) | (take_own1 & (own_tag[1] != judged_tag)) |
                       (east_takes_own2 & (own_tag[2] != judged_tag)));

  // Open the tag of the first word taken while no event is open, own before west before east
  assign side_opens[0] = ~event_open & ~take_own0 & side_accept[0];
  assign side_opens[1] = ~event_open & ~take_own0 & ~side_accept[0] & side_accept[1];

  // Increment every candidate tag ahead of the late select
  always_comb begin
    if (east_takes_own2) begin
      new_tag = own_tag[2];
      new_next_tag = own_tag[2] + 12'd1;
    end else if (take_own1) begin
      new_tag = own_tag[1];
      new_next_tag = own_tag[1] + 12'd1;
    end else if (take_own0) begin
      new_tag = own_tag[0];
      new_next_tag = own_tag[0] + 12'd1;
    end else if (side_opens[0]) begin
      new_tag = side_tag[0];
      new_next_tag = side_tag[0] + 12'd1;
    end else if (side_opens[1]) begin
      new_tag = side_tag[1];
      new_next_tag = side_tag[1] + 12'd1;
    end else if (close) begin
      new_tag = next_tag;
      new_next_tag = next_tag + 12'd1;
    end else begin
      new_tag = open_tag;
      new_next_tag = next_tag;
    end
  end

  // Restart an event that share words alone have opened when its first own word brings another tag, and drop the
  // entries. Share heads taken at that edge are not inserted, and they are held with the others. When the share
  // words' tag is ahead of the own word's, the share inputs replay them for their own event. Otherwise they belong to an event that this sector joined after a
  // reset, and the queues free them.
  assign restart = share_opened & take_own0 & (own_tag[0] != open_tag);
  assign tag_lead = open_tag - own_tag[0];
  assign opened_ahead = ~tag_lead[11] | (tag_lead == 12'h800);
  assign end_counts = {2{~(event_open & tag_change)}};
  assign share_hold = {2{speculative}} & side_enable;

  // Track the open event
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      event_open <= 1'b0;
      share_opened <= 1'b0;
      open_tag <= 12'd0;
      next_tag <= 12'd1;
      own_last_taken <= 1'b0;
      west_end_taken <= 1'b0;
      east_end_taken <= 1'b0;
      side_held <= 2'b00;
      share_commit <= 1'b0;
      share_replay <= 2'b00;
    end else begin
      event_open <= event_open | take_own0 | (|side_accept);
      share_opened <= (share_opened | side_opens[0] | side_opens[1]) & ~take_own0;
      side_held <= (side_held | (side_accept & {2{speculative & ~take_own0}})) & ~{2{share_opened & take_own0}};
      share_commit <= share_opened & take_own0 & ~(restart & opened_ahead);
      share_replay <= {2{restart & opened_ahead}} & (side_held | side_accept);
      open_tag <= new_tag;
      next_tag <= new_next_tag;
      if (take_own0) begin
        own_last_taken <= popped_last;
      end else if (close) begin
        own_last_taken <= 1'b0;
      end
      if (close | tag_change) begin
        west_end_taken <= offer_end[0] & end_counts[0];
        east_end_taken <= offer_end[1] & end_counts[1];
      end else begin
        west_end_taken <= west_end_taken | (offer_end[0] & end_counts[0]);
        east_end_taken <= east_end_taken | (offer_end[1] & end_counts[1]);
      end
    end
  end

  // Count stale share words, with a head of an older event taken at a restart edge
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      stale_west <= 1'b0;
      stale_east <= 1'b0;
    end else begin
      stale_west <= side_discard[0] | (side_accept[0] & restart & ~opened_ahead);
      stale_east <= side_discard[1] | (side_accept[1] & restart & ~opened_ahead);
    end
  end

  assign busy = (|own_head_valid) | west_head_valid | east_head_valid | (|candidate_valid) | stale_west | stale_east |
                share_commit | (|share_replay);

endmodule

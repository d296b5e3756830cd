// Cluster ingest

module rb_ingest (
  input  logic          clk,
  input  logic          rst_clk_n,
  input  logic          scan_en,

  // Cluster input
  input  logic          clu_valid,
  output logic          clu_ready,
  input  logic [11:0]   clu_et,
  input  logic [9:0]    clu_eta,
  input  logic [11:0]   clu_phi,
  input  logic [5:0]    clu_quality,
  input  logic [11:0]   clu_tag,
  input  logic          clu_last,

  // West share ports
  output logic          shw_out_valid,
  input  logic          shw_out_ready,
  output logic [53:0]   shw_out_data,
  input  logic          shw_in_valid,
  output logic          shw_in_ready,
  input  logic [53:0]   shw_in_data,

  // East share ports
  output logic          she_out_valid,
  input  logic          she_out_ready,
  output logic [53:0]   she_out_data,
  input  logic          she_in_valid,
  output logic          she_in_ready,
  input  logic [53:0]   she_in_data,

  // Configuration
  input  logic          cfg_west_enable,
  input  logic          cfg_east_enable,
  input  logic [11:0]   cfg_et_min,
  input  logic [5:0]    cfg_quality_min,
  input  logic [10:0]   cfg_west_window,
  input  logic [10:0]   cfg_east_window,
  input  logic [5:0]    cfg_share_timeout,
  input  logic          aclk_in_reset,

  // Queue heads to the sorter
  output logic [2:0]    own_head_valid,
  output logic [143:0]  own_head_word,
  input  logic [1:0]    own_pop_count,
  output logic          west_head_valid,
  output logic [35:0]   west_head_word,
  output logic          west_head_current,
  output logic          west_head_behind,
  output logic [11:0]   west_head_tag,
  output logic          west_head_current_next,
  output logic          west_head_behind_next,
  input  logic          west_pop,
  output logic          east_head_valid,
  output logic [35:0]   east_head_word,
  output logic          east_head_current,
  output logic          east_head_behind,
  output logic [11:0]   east_head_tag,
  output logic          east_head_current_next,
  output logic          east_head_behind_next,
  input  logic          east_pop,
  input  logic [11:0]   open_tag,
  input  logic [11:0]   next_tag,
  input  logic [1:0]    share_hold,
  input  logic          share_commit,
  input  logic [1:0]    share_replay,

  // Counter increments
  output logic          inc_clusters_in,
  output logic          inc_clusters_cut,
  output logic          inc_share_out_drop_w,
  output logic          inc_share_out_drop_e,
  output logic          inc_tag_errors
);

  // Input words use the share word layout: E_T [11:0], eta [21:12], phi [33:22], quality [39:34],
  // tag [51:40], last [52]
  localparam int LAST_BIT = 52;

  logic          unit_clk;
  logic          gate_enable;

  logic          take;
  logic [52:0]   port_word;
  logic          in_valid;
  logic [52:0]   in_word;
  logic          skid_valid;
  logic [52:0]   skid_word;
  logic          in_free;
  logic          advance;

  logic          stage_west_enable;
  logic          stage_east_enable;
  logic [11:0]   stage_et_min;
  logic [5:0]    stage_quality_min;
  logic [10:0]   stage_west_window;
  logic [10:0]   stage_east_window;
  logic [5:0]    stage_share_timeout;
  logic          stage_aclk_reset;
  logic [11:0]   copy_et_min;
  logic [5:0]    copy_quality_min;
  logic [10:0]   copy_west_window;
  logic [10:0]   copy_east_window;
  logic [11:0]   et_min;
  logic [5:0]    quality_min;
  logic [10:0]   west_window;
  logic [10:0]   east_window;
  logic          hold_copy;
  logic          copy_stale;
  logic          inside_event;
  logic          expected_valid;
  logic [11:0]   expected_tag;

  logic [11:0]   in_et;
  logic [11:0]   in_phi;
  logic [5:0]    in_quality;
  logic [11:0]   in_tag;
  logic          in_last;
  logic          in_nonempty;
  logic          in_kept;

  logic          class_valid;
  logic [52:0]   class_word;
  logic          class_kept;
  logic          class_west;
  logic          class_east;
  logic          class_last;
  logic          class_opens;
  logic          own_needed;
  logic          west_needed;
  logic          east_needed;
  logic          class_moves;
  logic          class_free;

  logic          fifo_full;
  logic          fifo_busy;
  logic          west_push_ready;
  logic          east_push_ready;
  logic [53:0]   west_push_word;
  logic [53:0]   east_push_word;
  logic [53:0]   end_word;
  logic          west_out_busy;
  logic          east_out_busy;
  logic          west_in_busy;
  logic          east_in_busy;
  logic [5:0]    unused_west_quality;
  logic [5:0]    unused_east_quality;

  // Unit clock gate
  assign gate_enable = clu_valid | ~clu_ready | in_valid | skid_valid | class_valid | fifo_busy |
                       west_out_busy | east_out_busy | west_in_busy | east_in_busy | copy_stale |
                       inc_clusters_in | inc_clusters_cut | inc_tag_errors;

  rb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Take words into the input register, with a skid register behind the registered ready
  assign take = clu_valid & clu_ready;
  assign port_word = {clu_last, clu_tag, clu_quality, clu_phi, clu_eta, clu_et};
  assign in_free = ~in_valid | advance;

  always_ff @(posedge unit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      clu_ready <= 1'b0;
      inc_clusters_in <= 1'b0;
    end else begin
      inc_clusters_in <= take;
      if (in_free) begin
        in_valid <= skid_valid | take;
        skid_valid <= 1'b0;
        clu_ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid | take;
        clu_ready <= ~(skid_valid | take);
      end
    end
  end

  // Load the data registers on ready alone, because clu_valid arrives late in the cycle.
  // The valid flags say whether a register holds a word.
  always_ff @(posedge unit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      in_word <= '0;
      skid_word <= '0;
    end else begin
      if (in_free) begin
        in_word <= skid_valid ? skid_word : port_word;
      end
      if (clu_ready) begin
        skid_word <= port_word;
      end
    end
  end

  // Stage the configuration and the aclk reset on clk.
  // Every path from the aclk registers, which sit in the west part of the band, ends in this stage, so the unit
  // acts on a register value one clk cycle after it changes. The stage runs on the free clock to follow a write
  // while the unit clock is stopped.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      stage_west_enable <= 1'b0;
      stage_east_enable <= 1'b0;
      stage_et_min <= 12'd1;
      stage_quality_min <= 6'd0;
      stage_west_window <= 11'd0;
      stage_east_window <= 11'd0;
      stage_share_timeout <= 6'd48;
      stage_aclk_reset <= 1'b0;
    end else begin
      stage_west_enable <= cfg_west_enable;
      stage_east_enable <= cfg_east_enable;
      stage_et_min <= cfg_et_min;
      stage_quality_min <= cfg_quality_min;
      stage_west_window <= cfg_west_window;
      stage_east_window <= cfg_east_window;
      stage_share_timeout <= cfg_share_timeout;
      stage_aclk_reset <= aclk_in_reset;
    end
  end

  // Use the staged values between events and the copies inside an event.
  // No copy is taken while the aclk domain is in reset, and the gate opens while a copy differs between events.
  assign hold_copy = inside_event | stage_aclk_reset;
  assign et_min = hold_copy ? copy_et_min : stage_et_min;
  assign quality_min = hold_copy ? copy_quality_min : stage_quality_min;
  assign west_window = hold_copy ? copy_west_window : stage_west_window;
  assign east_window = hold_copy ? copy_east_window : stage_east_window;
  assign copy_stale = ~hold_copy & ((copy_et_min != stage_et_min) | (copy_quality_min != stage_quality_min) |
                                    (copy_west_window != stage_west_window) |
                                    (copy_east_window != stage_east_window));

  always_ff @(posedge unit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      copy_et_min <= 12'd1;
      copy_quality_min <= 6'd0;
      copy_west_window <= 11'd0;
      copy_east_window <= 11'd0;
    end else begin
      copy_et_min <= et_min;
      copy_quality_min <= quality_min;
      copy_west_window <= west_window;
      copy_east_window <= east_window;
    end
  end

  // Classify the input word
  assign in_et = in_word[11:0];
  assign in_phi = in_word[33:22];
  assign in_quality = in_word[39:34];
  assign in_tag = in_word[51:40];
  assign in_last = in_word[LAST_BIT];
  assign in_nonempty = in_et != 12'd0;
  assign in_kept = in_nonempty & (in_et >= et_min) & (in_quality >= quality_min);
  assign advance = in_valid & class_free;

  always_ff @(posedge unit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      class_valid <= 1'b0;
      class_kept <= 1'b0;
      class_west <= 1'b0;
      class_east <= 1'b0;
      class_opens <= 1'b0;
      inside_event <= 1'b0;
      expected_valid <= 1'b0;
      expected_tag <= 12'd0;
      inc_clusters_cut <= 1'b0;
      inc_tag_errors <= 1'b0;
    end else begin
      inc_clusters_cut <= advance & in_nonempty & ~in_kept;

      // Check every word, cut and empty ones too, against the tag that follows from the previous word
      inc_tag_errors <= advance & expected_valid & (in_tag != expected_tag);

      if (class_free) begin
        class_valid <= in_valid;
      end
      if (advance) begin
        class_kept <= in_kept;
        class_west <= in_kept & ({1'b0, in_phi} < {2'b00, west_window});
        class_east <= in_kept & ({1'b0, ~in_phi} < {2'b00, east_window});
        class_opens <= ~expected_valid;
        inside_event <= ~in_last;
        expected_valid <= 1'b1;
        expected_tag <= in_last ? in_tag + 12'd1 : in_tag;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      class_word <= '0;
    end else if (advance) begin
      class_word <= in_word;
    end
  end

  // Move the classified word on once every destination can take it
  assign class_last = class_word[LAST_BIT];
  assign own_needed = class_kept | class_last | class_opens;
  assign west_needed = stage_west_enable & (class_west | class_last);
  assign east_needed = stage_east_enable & (class_east | class_last);
  assign class_moves = class_valid & (~own_needed | ~fifo_full) & (~west_needed | west_push_ready) &
                       (~east_needed | east_push_ready);
  assign class_free = ~class_valid | class_moves;

  // Own words to the FIFO: kept clusters, and the last word with or without a cluster
  // Push the first word since reset too, without a cluster when it is empty or cut. Its tag restarts an event
  // that share words have opened with another tag.
  rb_own_fifo u_own_fifo (
    .clk        (unit_clk),
    .rst_clk_n  (rst_clk_n),
    .push_valid (class_moves & own_needed),
    .push_word  ({class_kept, class_last, class_word[51:40], class_word[33:0]}),
    .full       (fifo_full),
    .head_valid (own_head_valid),
    .head_word  (own_head_word),
    .pop_count  (own_pop_count),
    .busy       (fifo_busy)
  );

  // Share words: forwarded clusters, or an end word for a last word that is not forwarded
  assign end_word = {1'b1, 1'b1, class_word[51:40], 40'd0};
  assign west_push_word = class_west ? {1'b0, class_word} : end_word;
  assign east_push_word = class_east ? {1'b0, class_word} : end_word;

  rb_share_output u_west_output (
    .clk        (unit_clk),
    .rst_clk_n  (rst_clk_n),
    .enable     (stage_west_enable),
    .timeout    (stage_share_timeout),
    .push_valid (class_moves & west_needed),
    .push_word  (west_push_word),
    .push_ready (west_push_ready),
    .out_valid  (shw_out_valid),
    .out_ready  (shw_out_ready),
    .out_data   (shw_out_data),
    .drop       (inc_share_out_drop_w),
    .busy       (west_out_busy)
  );

  rb_share_output u_east_output (
    .clk        (unit_clk),
    .rst_clk_n  (rst_clk_n),
    .enable     (stage_east_enable),
    .timeout    (stage_share_timeout),
    .push_valid (class_moves & east_needed),
    .push_word  (east_push_word),
    .push_ready (east_push_ready),
    .out_valid  (she_out_valid),
    .out_ready  (she_out_ready),
    .out_data   (she_out_data),
    .drop       (inc_share_out_drop_e),
    .busy       (east_out_busy)
  );

  // Share inputs. The receiver applies no cut, so the quality field is not queued.
  assign unused_west_quality = shw_in_data[39:34];
  assign unused_east_quality = she_in_data[39:34];

  rb_share_input u_west_input (
    .clk               (unit_clk),
    .rst_clk_n         (rst_clk_n),
    .in_valid          (shw_in_valid),
    .in_ready          (shw_in_ready),
    .in_word           ({shw_in_data[53:40], shw_in_data[33:0]}),
    .head_valid        (west_head_valid),
    .head_word         (west_head_word),
    .open_tag          (open_tag),
    .next_tag          (next_tag),
    .head_current      (west_head_current),
    .head_behind       (west_head_behind),
    .head_tag          (west_head_tag),
    .head_current_next (west_head_current_next),
    .head_behind_next  (west_head_behind_next),
    .head_pop          (west_pop),
    .hold              (share_hold[0]),
    .commit            (share_commit),
    .replay            (share_replay[0]),
    .busy              (west_in_busy)
  );

  rb_share_input u_east_input (
    .clk               (unit_clk),
    .rst_clk_n         (rst_clk_n),
    .in_valid          (she_in_valid),
    .in_ready          (she_in_ready),
    .in_word           ({she_in_data[53:40], she_in_data[33:0]}),
    .head_valid        (east_head_valid),
    .head_word         (east_head_word),
    .open_tag          (open_tag),
    .next_tag          (next_tag),
    .head_current      (east_head_current),
    .head_behind       (east_head_behind),
    .head_tag          (east_head_tag),
    .head_current_next (east_head_current_next),
    .head_behind_next  (east_head_behind_next),
    .head_pop          (east_pop),
    .hold              (share_hold[1]),
    .commit            (share_commit),
    .replay            (share_replay[1]),
    .busy              (east_in_busy)
  );

endmodule

// Request collector

module rb_collector #(
  parameter int NUM_LAYERS = 6
) (
  input  logic                      clk,
  input  logic                      rst_clk_n,
  input  logic                      scan_en,

  // Event close
  input  logic                      event_close,
  input  logic [11:0]               event_tag,
  input  logic [NUM_LAYERS-1:0]     cfg_layer_disable,
  input  logic                      scoreboard_free,
  output logic                      close_allowed,

  // Unions
  input  logic [128*NUM_LAYERS-1:0] union_mask,
  input  logic                      union_final,
  input  logic [127:0]              union_final_mask,
  output logic                      union_read_bank,

  // Requests
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [11:0]               req_tag,
  output logic [2:0]                req_layer,
  output logic [127:0]              req_mask,
  output logic                      request_taken,
  output logic                      request_final
);

  logic         collector_clk;
  logic         collector_enable;
  logic         request_clk;
  logic         pair1_clk;
  logic         pair1_load;
  logic         pair2_clk;
  logic         pair2_load;

  logic         close_seen;
  logic [11:0]  close_tag;
  logic         close_parity;
  logic [11:0]  event_tags [2];
  logic [NUM_LAYERS-1:0] close_disable;
  logic [NUM_LAYERS-1:0] event_disable [2];
  logic [NUM_LAYERS-1:0] current_disable;

  logic [1:0]   waiting;
  logic [1:0]   waiting_grown;
  logic [1:0]   waiting_held;
  logic [1:0]   waiting_taken;
  logic [1:0]   waiting_next;
  logic         waiting_full;
  logic [1:0]   finished;
  logic [1:0]   finished_next;

  logic [2:0]   next_layer;
  logic [NUM_LAYERS-1:0] enabled_above;
  logic [2:0]   distance;
  logic [2:0]   final_layer;
  logic [2:0]   flip_layer;
  logic [2:0]   target_layer;
  logic [7:0]   staged;
  logic         final_staged;
  logic         final_load;
  logic         start_disabled;
  logic         direct_load;
  logic         next_parity;
  logic         read_parity;
  logic         bank_settling;
  logic         bank_wait;
  logic         next_ready;
  logic         output_free;
  logic         step;
  logic         advance;
  logic         passing;
  logic         last_in_output;
  logic         take_final;
  logic         req_final;
  logic [127:0] stored_mask;
  logic [127:0] direct_mask;
  logic [127:0] next_mask;

  logic [127:0] lane_mask [6];
  logic [127:0] pair1_stage;
  logic [127:0] pair2_stage;

  // Name the lane masks, absent lanes read as zero
  for (genvar l = 0; l < 6; l++) begin : g_lane
    if (l < NUM_LAYERS) begin : g_present
      assign lane_mask[l] = union_mask[128*l +: 128];
    end else begin : g_absent
      assign lane_mask[l] = 128'd0;
    end
  end

  // Gate the collector clock
  assign collector_enable = event_close | close_seen | (waiting != 2'd0) | req_valid;

  rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (collector_enable),
    .test_enable (scan_en),
    .gated_clk   (collector_clk)
  );

  // Find the distance to the next enabled layer and the last enabled layer of the event being sent
  assign current_disable = event_disable[next_parity];
  assign enabled_above = ~current_disable >> (next_layer + 3'd1);

  // A layer from 2 on comes through the pair stages only when every stage on its way was loaded in this event:
  // lanes 2 and 3 need the layer below enabled, lanes 4 and 5 the two layers below.
  always_comb begin
    staged = '0;
    for (int l = 2; l < NUM_LAYERS; l++) begin
      staged[l] = !current_disable[l-1] && (l < 4 || !current_disable[l-2]);
    end
  end

  always_comb begin
    distance = 3'd1;
    final_layer = 3'd0;
    final_staged = 1'b0;
    for (int d = NUM_LAYERS - 1; d >= 1; d--) begin
      if (enabled_above[d-1]) begin
        distance = 3'(d);
      end
    end
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (!current_disable[l]) begin
        final_layer = 3'(l);
        final_staged = staged[l];
      end
    end
  end

  assign target_layer = next_layer + distance;

  assign final_load = (next_layer == final_layer);
  assign start_disabled = (next_layer == 3'd0) & current_disable[0];

  // Decide the next request
  // A step at the start of an event with layer 0 disabled loads nothing. It takes the final union and moves on to
  // the first enabled layer, or ends an event that has no enabled layer. The unions register the read bank select,
  // so a start load from the banks waits one edge after a flip.
  assign request_taken = req_valid & req_ready;
  assign request_final = req_final;
  assign last_in_output = req_valid & req_final;
  assign bank_wait = bank_settling & (finished != 2'd0) & ~current_disable[0];
  assign next_ready = (next_layer != 3'd0) | (((finished != 2'd0) | union_final) & ~bank_wait);
  assign output_free = ~req_valid | req_ready;
  assign step = output_free & next_ready;
  assign advance = step & ~start_disabled;
  assign passing = next_ready & start_disabled & final_load;

  // Load lanes 2 to 5 directly when the pair stages do not hold them
  always_comb begin
    case (next_layer)
      3'd2:    direct_mask = lane_mask[2];
      3'd3:    direct_mask = lane_mask[3];
      3'd4:    direct_mask = lane_mask[4];
      default: direct_mask = lane_mask[5];
    endcase
  end

  // Layer 0 comes straight from the final union value when no finished event waits
  // The final value arrives late in the cycle, so it passes one multiplexer whose select is ready early.
  always_comb begin
    case (next_layer)
      3'd0:    stored_mask = lane_mask[0];
      3'd1:    stored_mask = lane_mask[1];
      default: stored_mask = pair1_stage;
    endcase
  end

  assign take_final = (next_layer == 3'd0) & (finished == 2'd0);
  assign next_mask = take_final ? union_final_mask : (direct_load ? direct_mask : stored_mask);

  // Count events between close and their last request
  // A close is counted one edge after it, so that event_close from the sorter only reaches a register. Closes are
  // at least 20 cycles apart, so close_allowed is exact again long before the next one. req_ready arrives late
  // from the north port, so it only picks between two counts formed from registers.
  // An event with no enabled layer is counted out when its step passes over it.
  assign waiting_grown = waiting + {1'b0, close_seen};
  assign waiting_held = waiting_grown - {1'b0, passing & ~req_valid};
  assign waiting_taken = waiting_grown - {1'b0, last_in_output} - {1'b0, passing};
  assign waiting_next = req_ready ? waiting_taken : waiting_held;
  assign finished_next = finished + {1'b0, union_final} - {1'b0, step && (next_layer == 3'd0)};

  always_ff @(posedge collector_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      close_seen <= 1'b0;
      close_parity <= 1'b0;
      waiting <= 2'd0;
      waiting_full <= 1'b0;
      finished <= 2'd0;
    end else begin
      close_seen <= event_close;
      waiting <= waiting_next;
      waiting_full <= waiting_next[1];
      finished <= finished_next;
      if (close_seen) begin
        close_parity <= ~close_parity;
      end
    end
  end

  assign close_allowed = ~waiting_full & scoreboard_free;

  // Keep the tags of the waiting events
  always_ff @(posedge collector_clk) begin
    if (event_close) begin
      close_tag <= event_tag;
    end
    if (close_seen) begin
      event_tags[close_parity] <= close_tag;
    end
  end

  // Keep the disable sets of the waiting events
  // The copy is taken at every close, also while the aclk domain is in reset, when the register reads 0.
  always_ff @(posedge collector_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      close_disable <= '0;
      event_disable[0] <= '0;
      event_disable[1] <= '0;
    end else begin
      if (event_close) begin
        close_disable <= cfg_layer_disable;
      end
      if (close_seen) begin
        event_disable[close_parity] <= close_disable;
      end
    end
  end

  // Step through the enabled layers of an event
  always_ff @(posedge collector_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      next_layer <= 3'd0;
      next_parity <= 1'b0;
      req_valid <= 1'b0;
    end else if (step) begin
      req_valid <= ~start_disabled;
      if (final_load) begin
        next_layer <= 3'd0;
        next_parity <= ~next_parity;
      end else begin
        next_layer <= next_layer + distance;
      end
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  // Note a load of a layer that the pair stages do not hold
  always_ff @(posedge collector_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      direct_load <= 1'b0;
    end else if (step) begin
      direct_load <= ~final_load & (target_layer >= 3'd2) & ~staged[target_layer];
    end
  end

  // Flip the union read bank after the last union read of an event
  // That read loads the last enabled layer into the pair stage when the layer below it is enabled, and into the
  // request register otherwise. An event with no enabled layer flips on its step.
  assign flip_layer = final_staged ? (final_layer - 3'd1) : final_layer;

  always_ff @(posedge collector_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_parity <= 1'b0;
      bank_settling <= 1'b0;
    end else begin
      bank_settling <= step && (next_layer == flip_layer);
      if (step && (next_layer == flip_layer)) begin
        read_parity <= ~read_parity;
      end
    end
  end

  assign union_read_bank = read_parity;

  // Gate the request register and the pair stages on their loads
  // Each pair stage holds the layer after the one in the request register, so it loads on the same edge.
  assign pair1_load = advance & (next_layer >= 3'd1) & (next_layer <= 3'd4);
  assign pair2_load = advance & (next_layer >= 3'd2) & (next_layer <= 3'd3);

  rb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  rb_clock_gate u_pair1_gate (
    .clk         (clk),
    .enable      (pair1_load),
    .test_enable (scan_en),
    .gated_clk   (pair1_clk)
  );

  rb_clock_gate u_pair2_gate (
    .clk         (clk),
    .enable      (pair2_load),
    .test_enable (scan_en),
    .gated_clk   (pair2_clk)
  );

  // Load the request output register
  always_ff @(posedge request_clk) begin
    req_layer <= next_layer;
    req_tag <= event_tags[next_parity];
    req_mask <= next_mask;
  end

  // Mark the last request of an event
  always_ff @(posedge request_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      req_final <= 1'b0;
    end else begin
      req_final <= final_load;
    end
  end

  // Move lanes 2 to 5 through the pair stages
  always_ff @(posedge pair1_clk) begin
    case (next_layer)
      3'd1:    pair1_stage <= lane_mask[2];
      3'd2:    pair1_stage <= lane_mask[3];
      default: pair1_stage <= pair2_stage;
    endcase
  end

  always_ff @(posedge pair2_clk) begin
    if (next_layer == 3'd2) begin
      pair2_stage <= lane_mask[4];
    end else begin
      pair2_stage <= lane_mask[5];
    end
  end

endmodule

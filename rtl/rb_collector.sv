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
  output logic                      request_taken
);

  localparam logic [2:0] LAST_LAYER = 3'(NUM_LAYERS - 1);
  localparam logic [2:0] LAST_READ_LAYER = (NUM_LAYERS > 5) ? 3'd3 : 3'd2;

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

  logic [1:0]   waiting;
  logic [1:0]   waiting_grown;
  logic [1:0]   waiting_next;
  logic         waiting_full;
  logic [1:0]   finished;
  logic [1:0]   finished_next;

  logic [2:0]   next_layer;
  logic         next_parity;
  logic         read_parity;
  logic         next_ready;
  logic         output_free;
  logic         advance;
  logic         last_in_output;
  logic         take_final;
  logic [127:0] stored_mask;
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

  // Decide the next request
  assign request_taken = req_valid & req_ready;
  assign last_in_output = req_valid & (req_layer == LAST_LAYER);
  assign next_ready = (next_layer != 3'd0) | (finished != 2'd0) | union_final;
  assign output_free = ~req_valid | req_ready;
  assign advance = output_free & next_ready;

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
  assign next_mask = take_final ? union_final_mask : stored_mask;

  // Count events between close and their last request
  // A close is counted one edge after it, so that event_close from the sorter only reaches a register. Closes are
  // at least 20 cycles apart, so close_allowed is exact again long before the next one. req_ready arrives late
  // from the north port, so it only picks between two counts formed from registers.
  assign waiting_grown = waiting + {1'b0, close_seen};
  assign waiting_next = (last_in_output & req_ready) ? (waiting_grown - 2'd1) : waiting_grown;
  assign finished_next = finished + {1'b0, union_final} - {1'b0, advance && (next_layer == 3'd0)};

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

  // Step through the layers of an event
  always_ff @(posedge collector_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      next_layer <= 3'd0;
      next_parity <= 1'b0;
      req_valid <= 1'b0;
    end else if (advance) begin
      req_valid <= 1'b1;
      if (next_layer == LAST_LAYER) begin
        next_layer <= 3'd0;
        next_parity <= ~next_parity;
      end else begin
        next_layer <= next_layer + 3'd1;
      end
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  // Flip the union read bank after the last union read of an event
  // With four to six layers the last read comes at least one edge before the event's last request, so the copy
  // of the select that each union registers is current before the next event's first read.
  always_ff @(posedge collector_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_parity <= 1'b0;
    end else if (advance && (next_layer == LAST_READ_LAYER)) begin
      read_parity <= ~read_parity;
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

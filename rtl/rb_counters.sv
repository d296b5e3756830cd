// Event counters

module rb_counters (
  input  logic          clk,
  input  logic          rst_clk_n,
  input  logic          scan_en,

  // Increments from the front units
  input  logic          inc_clusters_in,
  input  logic          inc_clusters_cut,
  input  logic          inc_events_closed,
  input  logic          inc_share_out_drop_w,
  input  logic          inc_share_out_drop_e,
  input  logic          inc_share_stale_w,
  input  logic          inc_share_stale_e,
  input  logic          inc_share_timeout_w,
  input  logic          inc_share_timeout_e,
  input  logic          inc_tag_errors,

  // Increments from the back units
  input  logic [2:0]    inc_answers_unmatched,
  input  logic          inc_events_timed_out,

  // Counter values in register order, counter k at [32k+31:32k]
  output logic [383:0]  counter_values
);

  localparam int NUM_COUNTERS = 12;

  logic [2:0]  increment [NUM_COUNTERS];
  logic [2:0]  pending [NUM_COUNTERS];
  logic [31:0] count [NUM_COUNTERS];
  logic        pending_any;
  logic        gated_clk;

  // Add an increment through a parallel-prefix carry network
  // Only the three low bits generate a carry, so above them the network reduces to a tree of ANDs of the count
  // bits. A group propagate term is formed only where a later level reads it, and no carry leaves bit 31.
  function automatic logic [31:0] add_increment(input logic [31:0] value, input logic [2:0] step);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    generate_bits = value & {29'd0, step};
    propagate_bits = value ^ {29'd0, step};
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 30; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        if (i >= 2 * span) begin
          group_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end
      end
    end
    return propagate_bits ^ {group_generate[30:0], 1'b0};
  endfunction

  // Order the increments as the registers
  assign increment[0] = {2'd0, inc_clusters_in};
  assign increment[1] = {2'd0, inc_clusters_cut};
  assign increment[2] = {2'd0, inc_events_closed};
  assign increment[3] = {2'd0, inc_share_out_drop_w};
  assign increment[4] = {2'd0, inc_share_out_drop_e};
  assign increment[5] = {2'd0, inc_share_stale_w};
  assign increment[6] = {2'd0, inc_share_stale_e};
  assign increment[7] = {2'd0, inc_share_timeout_w};
  assign increment[8] = {2'd0, inc_share_timeout_e};
  assign increment[9] = inc_answers_unmatched;
  assign increment[10] = {2'd0, inc_events_timed_out};
  assign increment[11] = {2'd0, inc_tag_errors};

  // Register the increments.
  // The counter clock opens only in the cycle after an increment, so the gate enable comes from these
  // registers and not from the producers' logic.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        pending[k] <= 3'd0;
      end
    end else begin
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        pending[k] <= increment[k];
      end
    end
  end

  // Gate the counter clock
  always_comb begin
    pending_any = 1'b0;
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      pending_any = pending_any | (|pending[k]);
    end
  end

  rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (pending_any),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count, wrapping at 32 bits
  always_ff @(posedge gated_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        count[k] <= 32'd0;
      end
    end else begin
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        count[k] <= add_increment(count[k], pending[k]);
      end
    end
  end

  // Flatten for the register read
  always_comb begin
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      counter_values[32*k +: 32] = count[k];
    end
  end

endmodule

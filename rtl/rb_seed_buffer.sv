// Seed buffer

module rb_seed_buffer (
  input  logic          clk,
  input  logic          rst_clk_n,

  // Close and the entries after the last insertion
  input  logic          event_close,
  input  logic [11:0]   event_tag,
  input  logic [15:0]   sorted_valid,
  input  logic [191:0]  sorted_et,
  input  logic [159:0]  sorted_eta,
  input  logic [223:0]  sorted_phi,

  // Seed stream
  output logic          seed_load,
  output logic          seed_first,
  output logic          seed_final,
  output logic          seed_kept,
  output logic [11:0]   seed_et,
  output logic [9:0]    seed_eta,
  output logic [13:0]   seed_phi,
  output logic [11:0]   seed_tag,

  output logic          busy
);

  localparam int SLOTS = 16;
  localparam int SEED_WIDTH = 1 + 12 + 10 + 14;

  logic [SEED_WIDTH-1:0] sorted [SLOTS];
  logic [SEED_WIDTH-1:0] stored [1:SLOTS-1];
  logic [SEED_WIDTH-1:0] head;
  logic [11:0]           stored_tag;
  logic                  streaming;
  logic [3:0]            slot;

  // Assemble the sorted seeds
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      sorted[k] = {sorted_valid[k], sorted_et[12*k +: 12], sorted_eta[10*k +: 10], sorted_phi[14*k +: 14]};
    end
  end

  // Count the streamed slots
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      streaming <= 1'b0;
      slot <= 4'd0;
    end else if (event_close) begin
      streaming <= 1'b1;
      slot <= 4'd1;
    end else if (streaming) begin
      streaming <= slot != 4'd15;
      slot <= slot + 4'd1;
    end
  end

  // Copy slots 1 to 15 at close, then shift one slot a cycle.
  // Slot 0 leaves in the close cycle straight from the sorter.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      for (int k = 1; k < SLOTS; k++) begin
        stored[k] <= '0;
      end
      stored_tag <= '0;
    end else if (event_close) begin
      for (int k = 1; k < SLOTS; k++) begin
        stored[k] <= sorted[k];
      end
      stored_tag <= event_tag;
    end else if (streaming) begin
      for (int k = 1; k < SLOTS - 1; k++) begin
        stored[k] <= stored[k+1];
      end
    end
  end

  // Present slot 0 from the sorter, later slots from the buffer
  assign head = streaming ? stored[1] : sorted[0];

  assign seed_load = event_close | streaming;
  assign seed_first = event_close;
  assign seed_final = streaming & (slot == 4'd15);
  assign seed_kept = head[SEED_WIDTH-1];
  assign seed_et = head[35:24];
  assign seed_eta = head[23:14];
  assign seed_phi = head[13:0];
  assign seed_tag = streaming ? stored_tag : event_tag;

  assign busy = streaming;

endmodule

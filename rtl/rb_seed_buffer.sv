// Seed buffer

module rb_seed_buffer (
  input  logic          clk,
  input  logic          rst_clk_n,

  // Close, the first entry after the last insertion, and the registered entries
  input  logic          event_close,
  input  logic [11:0]   event_tag,
  input  logic          top_candidate,
  input  logic [11:0]   top_et,
  input  logic [9:0]    top_eta,
  input  logic [13:0]   top_phi,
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
  logic [SEED_WIDTH-1:0] stored [2:SLOTS-1];
  logic [SEED_WIDTH-1:0] top;
  logic [SEED_WIDTH-1:0] head;
  logic [11:0]           stored_tag;
  logic                  streaming;
  logic                  copying;
  logic [3:0]            slot;
  logic                  unused_first_entry;

  // Assemble the seeds.
  // The first position is valid when the first entry is or any candidate is. This is formed here, apart from
  // the sorter's comparators, so that synthesis cannot take the equivalent signal from behind them.
  assign top = {sorted_valid[0] | top_candidate, top_et, top_eta, top_phi};

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      sorted[k] = {sorted_valid[k], sorted_et[12*k +: 12], sorted_eta[10*k +: 10], sorted_phi[14*k +: 14]};
    end
  end

  // The first entry's data leaves at the close straight from the sorter
  assign unused_first_entry = ^sorted[0][SEED_WIDTH-2:0];

  // Count the streamed slots
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      streaming <= 1'b0;
      copying <= 1'b0;
      slot <= 4'd0;
    end else if (event_close) begin
      streaming <= 1'b1;
      copying <= 1'b1;
      slot <= 4'd1;
    end else if (streaming) begin
      streaming <= slot != 4'd15;
      copying <= 1'b0;
      slot <= slot + 4'd1;
    end
  end

  // Copy slots 2 to 15 from the sorter's registers one edge after the close, then shift one slot a cycle.
  // Slot 0 leaves in the close cycle straight from the sorter, and slot 1 in the next cycle from its register,
  // so that no path from the sorter's comparators reaches the buffer.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      for (int k = 2; k < SLOTS; k++) begin
        stored[k] <= '0;
      end
    end else if (copying) begin
      for (int k = 2; k < SLOTS; k++) begin
        stored[k] <= sorted[k];
      end
    end else if (streaming) begin
      for (int k = 2; k < SLOTS - 1; k++) begin
        stored[k] <= stored[k+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      stored_tag <= '0;
    end else if (event_close) begin
      stored_tag <= event_tag;
    end
  end

  // Present slot 0 from the sorter's first position, slot 1 from its register, later slots from the buffer
  always_comb begin
    if (!streaming) begin
      head = top;
    end else if (copying) begin
      head = sorted[1];
    end else begin
      head = stored[2];
    end
  end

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

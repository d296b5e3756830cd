// Mask union

module rb_union (
  input  logic         clk,
  input  logic         rst_clk_n,
  input  logic         scan_en,

  // Road masks
  input  logic         road_valid,
  input  logic         road_first,
  input  logic         road_final,
  input  logic [127:0] road_mask,

  // Collector side
  input  logic         read_bank,
  output logic [127:0] union_mask,
  output logic         union_final,
  output logic [127:0] union_final_mask
);

  logic [1:0]   bank_clk;
  logic [1:0]   bank_turn;
  logic         write_bank;
  logic [127:0] bank [2];
  logic [127:0] bank_held;
  logic [127:0] bank_next;
  logic         read_select;

  // Track the write bank as the parity of two toggles, one on each bank clock
  assign write_bank = bank_turn[0] ^ bank_turn[1];

  // Start the bank on the first seed, OR the others in
  // Only the write bank is clocked, so both banks load the same next value, and the road mask passes a
  // single OR gate on its way to the banks and the collector.
  assign bank_held = bank[write_bank] & {128{~road_first}};
  assign bank_next = road_mask | bank_held;

  // Gate each bank on its own, so that a bank needs no load multiplexer
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [127:0] content;
    logic         turn;

    rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (road_valid & (write_bank == 1'(b))),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      content <= bank_next;
    end

    assign bank[b] = content;

    // Hand the write over to the other bank after the last seed
    always_ff @(posedge bank_clk[b] or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        turn <= 1'b0;
      end else if (road_final) begin
        turn <= ~turn;
      end
    end

    assign bank_turn[b] = turn;
  end

  assign union_final = road_valid & road_final;
  assign union_final_mask = bank_next;

  // Register the read bank select next to the read multiplexers
  // The collector's select would otherwise fan out to every read multiplexer of every layer from one flop.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_select <= 1'b0;
    end else begin
      read_select <= read_bank;
    end
  end

  assign union_mask = bank[read_select];

endmodule

// Table front end

module rb_table_front (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Seed stream
  input  logic        seed_load,
  input  logic        seed_first,
  input  logic        seed_final,
  input  logic        seed_kept,
  input  logic [11:0] seed_et,
  input  logic [9:0]  seed_eta,
  input  logic [13:0] seed_phi,

  // Table access
  input  logic        table_request,
  input  logic [3:0]  table_target,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_wdata,
  input  logic        geometry_done,
  input  logic [63:0] geometry_rdata,
  output logic        table_done,
  output logic [63:0] table_rdata,

  // Slot broadcast
  output logic        slot_valid,
  output logic        slot_kept,
  output logic        slot_first,
  output logic        slot_final,
  output logic [13:0] slot_phi,
  output logic [15:0] slot_bend,
  output logic [15:0] slot_cot
);

  logic        front_clk;
  logic        front_enable;
  logic        bend_clk;
  logic        bend_gate_enable;
  logic        cot_clk;
  logic        cot_gate_enable;

  logic        seed_claim;
  logic        access_free;
  logic        bend_access;
  logic        cot_access;

  logic        bend_enable;
  logic        bend_write;
  logic [7:0]  bend_address;
  logic [15:0] bend_wdata;
  logic [15:0] bend_read_data;
  logic        cot_enable;
  logic        cot_write;
  logic [7:0]  cot_address;
  logic [15:0] cot_wdata;
  logic [15:0] cot_read_data;

  logic        access_loaded;
  logic        access_sampled;
  logic        access_done;
  logic        access_cot;

  logic [1:0]  stage_valid;
  logic [1:0]  stage_kept;
  logic [1:0]  stage_first;
  logic [1:0]  stage_final;
  logic [13:0] stage_phi [2];

  logic [15:0] access_word;
  logic        unused_index_bits;

  // Seed reads take the cycle, a table access waits for a free one
  assign seed_claim = seed_load & seed_kept;
  assign access_free = rst_clk_n & ~seed_claim & ~access_loaded & ~access_sampled & ~access_done;
  assign bend_access = access_free & table_request & (table_target == 4'd0);
  assign cot_access = access_free & table_request & (table_target == 4'd1);

  // Leave the bits below the table indices and above the table width
  assign unused_index_bits = ^{seed_et[3:0], seed_eta[1:0], table_wdata[63:16]};

  // Gate the SRAM clocks
  // Each gate also opens while rst_clk_n is low, so that the synchronous reset of the enable register takes effect.
  assign bend_gate_enable = bend_enable | seed_claim | bend_access | ~rst_clk_n;
  assign cot_gate_enable = cot_enable | seed_claim | cot_access | ~rst_clk_n;

  rb_clock_gate u_bend_gate (
    .clk         (clk),
    .enable      (bend_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bend_clk)
  );

  rb_clock_gate u_cot_gate (
    .clk         (clk),
    .enable      (cot_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (cot_clk)
  );

  // Drive the bend table
  always_ff @(posedge bend_clk) begin
    if (!rst_clk_n) begin
      bend_enable <= 1'b0;
      bend_write <= 1'b0;
    end else begin
      bend_enable <= seed_claim | bend_access;
      bend_write <= bend_access & table_write;
    end
  end

  always_ff @(posedge bend_clk) begin
    bend_address <= seed_claim ? seed_et[11:4] : table_index;
    bend_wdata <= table_wdata[15:0];
  end

  rb_sram_256x16 u_bend_ram (
    .clk        (bend_clk),
    .test_mode  (test_mode),
    .enable     (bend_enable),
    .write      (bend_write),
    .address    (bend_address),
    .write_data (bend_wdata),
    .read_data  (bend_read_data)
  );

  // Drive the cot-theta table
  always_ff @(posedge cot_clk) begin
    if (!rst_clk_n) begin
      cot_enable <= 1'b0;
      cot_write <= 1'b0;
    end else begin
      cot_enable <= seed_claim | cot_access;
      cot_write <= cot_access & table_write;
    end
  end

  always_ff @(posedge cot_clk) begin
    cot_address <= seed_claim ? seed_eta[9:2] : table_index;
    cot_wdata <= table_wdata[15:0];
  end

  rb_sram_256x16 u_cot_ram (
    .clk        (cot_clk),
    .test_mode  (test_mode),
    .enable     (cot_enable),
    .write      (cot_write),
    .address    (cot_address),
    .write_data (cot_wdata),
    .read_data  (cot_read_data)
  );

  // Gate the front clock
  assign front_enable = seed_load
                      | (|stage_valid)
                      | slot_valid
                      | bend_access
                      | cot_access
                      | access_loaded
                      | access_sampled
                      | access_done;

  rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // Track the table access
  always_ff @(posedge front_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      access_loaded <= 1'b0;
      access_sampled <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_loaded <= bend_access | cot_access;
      access_sampled <= access_loaded;
      access_done <= access_sampled;
    end
  end

  always_ff @(posedge front_clk) begin
    if (bend_access | cot_access) begin
      access_cot <= cot_access;
    end
  end

  // Delay the slot flags
  always_ff @(posedge front_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      stage_valid <= 2'b00;
      slot_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], seed_load};
      slot_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge front_clk) begin
    stage_kept <= {stage_kept[0], seed_kept};
    stage_first <= {stage_first[0], seed_first};
    stage_final <= {stage_final[0], seed_final};
    stage_phi[0] <= seed_phi;
    stage_phi[1] <= stage_phi[0];
    slot_kept <= stage_kept[1];
    slot_first <= stage_first[1];
    slot_final <= stage_final[1];
    slot_phi <= stage_phi[1];
  end

  // Capture the table words
  always_ff @(posedge front_clk) begin
    slot_bend <= bend_read_data;
    slot_cot <= cot_read_data;
  end

  // Return the access, chained after the geometry tables
  assign access_word = access_cot ? slot_cot : slot_bend;
  assign table_done = access_done | geometry_done;
  assign table_rdata = geometry_rdata | {48'd0, access_word & {16{access_done}}};

endmodule

// Table back units with a request that differs during reset

module table_back_miter #(
  parameter integer WINDOW_STEPS = 0
) (
  input wire          rst_clk_n,
  input wire          seed_load,
  input wire          seed_first,
  input wire          seed_final,
  input wire          seed_kept,
  input wire [11:0]   seed_et,
  input wire [9:0]    seed_eta,
  input wire [13:0]   seed_phi,
  input wire          table_request,
  input wire          request_in_reset,
  input wire [3:0]    table_target,
  input wire          table_write,
  input wire [7:0]    table_index,
  input wire [63:0]   table_wdata,
  input wire [3:0]    geometry_read,
  input wire [3:0]    geometry_read_in_window,
  input wire [31:0]   geometry_address,
  input wire [3:0]    road_set,
  input wire [47:0]   road_phi_low,
  input wire [47:0]   road_phi_high,
  input wire [47:0]   road_z_low,
  input wire [47:0]   road_z_high
);

  // Toggle clk every proof step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Functional mode
  wire test_mode = 1'b0;
  wire scan_en = 1'b0;

  // Count steps from power-up
  reg [3:0] power_up_steps = 4'd0;

  always @($global_clock) begin
    if (power_up_steps != 4'd15) begin
      power_up_steps <= power_up_steps + 4'd1;
    end
  end

  wire in_window = power_up_steps < WINDOW_STEPS;
  wire full_compare = WINDOW_STEPS == 0;

  // Give the second copy a free request while rst_clk_n is low, and in every step of the power-up window.
  // rst_clk_n itself is free in every step, which covers every reset the synchronizer can give.
  wire request_m = (rst_clk_n && !in_window) ? table_request : request_in_reset;

  // Give it free geometry reads in the window too, because the lanes read the slot broadcast before their own
  // reset and can start a read that the first copy does not see
  wire [3:0] geometry_read_m = in_window ? geometry_read_in_window : geometry_read;

  // Hold rst_clk_n low from step 3 to the end of the window.
  // clk rises at steps 1, 3, 5, ..., and the asserted rst_n reaches the second synchronizer stage at the
  // second rising edge, so only steps 0 to 2 show the stages' power-up values (asserted by the table port miter).
  always @* begin
    if (in_window && power_up_steps >= 4'd3) begin
      assume (!rst_clk_n);
    end
  end

  // Outputs of both copies
  wire          done_o, done_m;
  wire [63:0]   rdata_o, rdata_m;
  wire          slot_valid_o, slot_kept_o, slot_first_o, slot_final_o;
  wire          slot_valid_m, slot_kept_m, slot_first_m, slot_final_m;
  wire [13:0]   slot_phi_o, slot_phi_m;
  wire [15:0]   slot_bend_o, slot_bend_m, slot_cot_o, slot_cot_m;
  wire [511:0]  road_mask_o, road_mask_m;

  original u_original (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .test_mode (test_mode),
    .seed_load (seed_load), .seed_first (seed_first), .seed_final (seed_final), .seed_kept (seed_kept),
    .seed_et (seed_et), .seed_eta (seed_eta), .seed_phi (seed_phi),
    .table_request (table_request), .table_target (table_target), .table_write (table_write),
    .table_index (table_index), .table_wdata (table_wdata), .table_done (done_o), .table_rdata (rdata_o),
    .slot_valid (slot_valid_o), .slot_kept (slot_kept_o), .slot_first (slot_first_o), .slot_final (slot_final_o),
    .slot_phi (slot_phi_o), .slot_bend (slot_bend_o), .slot_cot (slot_cot_o),
    .geometry_read (geometry_read), .geometry_address (geometry_address), .road_set (road_set),
    .road_phi_low (road_phi_low), .road_phi_high (road_phi_high), .road_z_low (road_z_low),
    .road_z_high (road_z_high), .road_mask (road_mask_o)
  );

  mutated u_mutated (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .test_mode (test_mode),
    .seed_load (seed_load), .seed_first (seed_first), .seed_final (seed_final), .seed_kept (seed_kept),
    .seed_et (seed_et), .seed_eta (seed_eta), .seed_phi (seed_phi),
    .table_request (request_m), .table_target (table_target), .table_write (table_write),
    .table_index (table_index), .table_wdata (table_wdata), .table_done (done_m), .table_rdata (rdata_m),
    .slot_valid (slot_valid_m), .slot_kept (slot_kept_m), .slot_first (slot_first_m), .slot_final (slot_final_m),
    .slot_phi (slot_phi_m), .slot_bend (slot_bend_m), .slot_cot (slot_cot_m),
    .geometry_read (geometry_read_m), .geometry_address (geometry_address), .road_set (road_set),
    .road_phi_low (road_phi_low), .road_phi_high (road_phi_high), .road_z_low (road_z_low),
    .road_z_high (road_z_high), .road_mask (road_mask_m)
  );

  // Mark each lane's road that follows its geometry read by three clk cycles.
  // The lane clears its valid flags asynchronously, so a low rst_clk_n in any step between drops the road.
  reg [11:0] read_history = 12'd0;

  always @($global_clock) begin
    if (!rst_clk_n) begin
      read_history <= 12'd0;
    end else if (!clk) begin
      read_history <= {read_history[7:0], geometry_read};
    end
  end

  wire [3:0] road_read = read_history[11:8] & {4{rst_clk_n}};

  // Pins of each SRAM macro in both copies, connected by the proof script
  (* keep *) wire [44:0]  bend_pins_o, bend_pins_m, cot_pins_o, cot_pins_m;
  (* keep *) wire [140:0] geometry0_pins_o, geometry0_pins_m, geometry1_pins_o, geometry1_pins_m;
  (* keep *) wire [140:0] geometry2_pins_o, geometry2_pins_m, geometry3_pins_o, geometry3_pins_m;

  // Mark the answer to an SRAM write, which comes two clk edges after the write edge
  wire sram_write = (bend_pins_o[43] && bend_pins_o[42]) || (cot_pins_o[43] && cot_pins_o[42])
                  || (geometry0_pins_o[139] && geometry0_pins_o[138]) || (geometry1_pins_o[139] && geometry1_pins_o[138])
                  || (geometry2_pins_o[139] && geometry2_pins_o[138]) || (geometry3_pins_o[139] && geometry3_pins_o[138]);
  reg [1:0] write_history = 2'd0;

  always @($global_clock) begin
    if (!clk) begin
      write_history <= {write_history[0], sram_write};
    end
  end

  wire answer_to_write = write_history[1];

  // Compare the answer in every step, and keep it low during reset as the bridge expects.
  // After a window the read data of an answer to a write is left out, because it carries an SRAM output
  // register that a stray read may have loaded, and the slave takes the read data only for a read.
  always @* begin
    assert (done_o == done_m);
    if (full_compare || !(done_o && answer_to_write)) begin
      assert (rdata_o == rdata_m);
    end
    assert (rst_clk_n || !done_o);
  end

  // Compare the slot broadcast and the road masks after the window.
  // A stray request in the window opens the front and geometry clocks of the second copy alone and shifts their
  // unreset data registers. After a window these are compared only where a lane reads them: the slot flags with
  // slot_valid, the slot words with a kept slot, and a road mask in the cycle of its road_valid, three cycles
  // after the geometry read that loaded its word.
  always @* begin
    if (!in_window) begin
      assert (slot_valid_o == slot_valid_m);
      if (full_compare || slot_valid_o) begin
        assert ({slot_kept_o, slot_first_o, slot_final_o} == {slot_kept_m, slot_first_m, slot_final_m});
      end
      if (full_compare || (slot_valid_o && slot_kept_o)) begin
        assert ({slot_phi_o, slot_bend_o, slot_cot_o} == {slot_phi_m, slot_bend_m, slot_cot_m});
      end
    end
  end

  genvar layer;
  for (layer = 0; layer < 4; layer = layer + 1) begin : g_road
    always @* begin
      if (!in_window && (full_compare || road_read[layer])) begin
        assert (road_mask_o[128*layer +: 128] == road_mask_m[128*layer +: 128]);
      end
    end
  end

  // Give the macros of both copies the same accesses, so that one free read value serves both
  function automatic small_agree(input [44:0] a, input [44:0] b);
    small_agree = a[44] == b[44] && a[43] == b[43] && a[0] == b[0]
                && (!a[43] || (a[42] == b[42] && a[40:33] == b[40:33]))
                && (!a[43] || !a[42] || a[32:1] == b[32:1])
                && (!a[43] || a[42] || a[41] == b[41]);
  endfunction

  function automatic large_agree(input [140:0] a, input [140:0] b);
    large_agree = a[140] == b[140] && a[139] == b[139] && a[0] == b[0]
                && (!a[139] || (a[138] == b[138] && a[136:129] == b[136:129]))
                && (!a[139] || !a[138] || a[128:1] == b[128:1])
                && (!a[139] || a[138] || a[137] == b[137]);
  endfunction

  always @* begin
    if (!in_window) begin
      assert (small_agree(bend_pins_o, bend_pins_m));
      assert (small_agree(cot_pins_o, cot_pins_m));
      assert (large_agree(geometry0_pins_o, geometry0_pins_m));
      assert (large_agree(geometry1_pins_o, geometry1_pins_m));
      assert (large_agree(geometry2_pins_o, geometry2_pins_m));
      assert (large_agree(geometry3_pins_o, geometry3_pins_m));
    end
  end

endmodule

// Table path against its mutated copy

module table_path_miter #(
  parameter integer RESET_STEPS = 16,
  parameter integer ARESET_STEPS = 16
) (
  input wire          reset_request,
  input wire          areset_request,
  input wire [15:0]   s_axi_awaddr,
  input wire          s_axi_awvalid,
  input wire [31:0]   s_axi_wdata,
  input wire [3:0]    s_axi_wstrb,
  input wire          s_axi_wvalid,
  input wire          s_axi_bready,
  input wire [15:0]   s_axi_araddr,
  input wire          s_axi_arvalid,
  input wire          s_axi_rready,
  input wire          status_event_open,
  input wire [383:0]  counter_values,
  input wire          event_close,
  input wire          seed_load,
  input wire          seed_first,
  input wire          seed_final,
  input wire          seed_kept,
  input wire [11:0]   seed_et,
  input wire [9:0]    seed_eta,
  input wire [13:0]   seed_phi
);

  // Derive both clocks from the proof step: clk toggles every step, aclk rises with every other clk edge
  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  wire clk = phase[0];
  wire aclk = phase[0] ^ phase[1];

  // Functional mode
  wire test_mode = 1'b0;
  wire scan_en = 1'b0;

  // Drive each reset from a free request, held low for at least its minimum length and asserted at power-up.
  // A step is half a clk cycle, so 16 steps are 8 clk cycles or 4 aclk cycles.
  reg       reset_was_low = 1'b1;
  reg [5:0] reset_hold = RESET_STEPS - 1;
  reg       areset_was_low = 1'b1;
  reg [5:0] areset_hold = ARESET_STEPS - 1;

  wire reset_low = (reset_hold != 6'd0) || reset_request;
  wire areset_low = (areset_hold != 6'd0) || areset_request;
  wire rst_n = !reset_low;
  wire aresetn = !areset_low;

  always @($global_clock) begin
    reset_was_low <= reset_low;
    if (reset_low && !reset_was_low) begin
      reset_hold <= RESET_STEPS - 1;
    end else if (reset_hold != 6'd0) begin
      reset_hold <= reset_hold - 6'd1;
    end
    areset_was_low <= areset_low;
    if (areset_low && !areset_was_low) begin
      areset_hold <= ARESET_STEPS - 1;
    end else if (areset_hold != 6'd0) begin
      areset_hold <= areset_hold - 6'd1;
    end
  end

  // Outputs of both designs
  wire          awready_o, wready_o, bvalid_o, arready_o, rvalid_o;
  wire          awready_m, wready_m, bvalid_m, arready_m, rvalid_m;
  wire [1:0]    bresp_o, rresp_o, bresp_m, rresp_m;
  wire [31:0]   rdata_o, rdata_m;
  wire          rst_clk_n_o, rst_clk_n_m, aclk_in_reset_o, aclk_in_reset_m;
  wire [85:0]   cfg_o, cfg_m;
  wire [3:0]    road_valid_o, road_first_o, road_final_o;
  wire [3:0]    road_valid_m, road_first_m, road_final_m;
  wire [511:0]  road_mask_o, road_mask_m;

  original u_original (
    .clk (clk), .aclk (aclk), .rst_n (rst_n), .aresetn (aresetn), .test_mode (test_mode), .scan_en (scan_en),
    .s_axi_awaddr (s_axi_awaddr), .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (awready_o),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (wready_o),
    .s_axi_bresp (bresp_o), .s_axi_bvalid (bvalid_o), .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr), .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (arready_o),
    .s_axi_rdata (rdata_o), .s_axi_rresp (rresp_o), .s_axi_rvalid (rvalid_o), .s_axi_rready (s_axi_rready),
    .status_event_open (status_event_open), .counter_values (counter_values), .event_close (event_close),
    .seed_load (seed_load), .seed_first (seed_first), .seed_final (seed_final), .seed_kept (seed_kept),
    .seed_et (seed_et), .seed_eta (seed_eta), .seed_phi (seed_phi),
    .rst_clk_n (rst_clk_n_o), .aclk_in_reset (aclk_in_reset_o), .cfg_shared (cfg_o),
    .road_valid (road_valid_o), .road_first (road_first_o), .road_final (road_final_o), .road_mask (road_mask_o)
  );

  mutated u_mutated (
    .clk (clk), .aclk (aclk), .rst_n (rst_n), .aresetn (aresetn), .test_mode (test_mode), .scan_en (scan_en),
    .s_axi_awaddr (s_axi_awaddr), .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (awready_m),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (wready_m),
    .s_axi_bresp (bresp_m), .s_axi_bvalid (bvalid_m), .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr), .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (arready_m),
    .s_axi_rdata (rdata_m), .s_axi_rresp (rresp_m), .s_axi_rvalid (rvalid_m), .s_axi_rready (s_axi_rready),
    .status_event_open (status_event_open), .counter_values (counter_values), .event_close (event_close),
    .seed_load (seed_load), .seed_first (seed_first), .seed_final (seed_final), .seed_kept (seed_kept),
    .seed_et (seed_et), .seed_eta (seed_eta), .seed_phi (seed_phi),
    .rst_clk_n (rst_clk_n_m), .aclk_in_reset (aclk_in_reset_m), .cfg_shared (cfg_m),
    .road_valid (road_valid_m), .road_first (road_first_m), .road_final (road_final_m), .road_mask (road_mask_m)
  );

  // Compare every output in every step.
  // A road's mask, first and final flags are compared only with its road_valid, because the union clocks its
  // banks and the collector takes the union's final mask only then. An unkept slot carries a stale table word,
  // so its window and mask may follow an SRAM read that never happened.
  always @* begin
    assert ({awready_o, wready_o, bvalid_o, bresp_o, arready_o} == {awready_m, wready_m, bvalid_m, bresp_m, arready_m});
    assert ({rvalid_o, rresp_o, rdata_o} == {rvalid_m, rresp_m, rdata_m});
    assert ({rst_clk_n_o, aclk_in_reset_o, cfg_o} == {rst_clk_n_m, aclk_in_reset_m, cfg_m});
    assert (road_valid_o == road_valid_m);
  end

  for (genvar l = 0; l < 4; l = l + 1) begin : g_road
    always @* begin
      if (road_valid_o[l]) begin
        assert ({road_first_o[l], road_final_o[l], road_mask_o[128*l +: 128]}
                == {road_first_m[l], road_final_m[l], road_mask_m[128*l +: 128]});
      end
    end
  end

  // Pins of each SRAM macro in both designs, connected by the proof script
  (* keep *) wire [44:0]  bend_pins_o, bend_pins_m, cot_pins_o, cot_pins_m;
  (* keep *) wire [140:0] geometry0_pins_o, geometry0_pins_m, geometry1_pins_o, geometry1_pins_m;
  (* keep *) wire [140:0] geometry2_pins_o, geometry2_pins_m, geometry3_pins_o, geometry3_pins_m;

  // Give the macros of both designs the same accesses, so that one free read value serves both.
  // The read enable of a write is left to each design: it only decides whether the written word passes through.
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
    assert (small_agree(bend_pins_o, bend_pins_m));
    assert (small_agree(cot_pins_o, cot_pins_m));
    assert (large_agree(geometry0_pins_o, geometry0_pins_m));
    assert (large_agree(geometry1_pins_o, geometry1_pins_m));
    assert (large_agree(geometry2_pins_o, geometry2_pins_m));
    assert (large_agree(geometry3_pins_o, geometry3_pins_m));
  end

endmodule

// Table port against its mutated copy

module table_port_miter #(
  parameter integer RESET_STEPS = 16,
  parameter integer ARESET_STEPS = 16,
  parameter integer SETTLE_STEPS = 0,
  parameter integer SYNC_RESET_STEP = 3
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
  input wire          table_done,
  input wire [63:0]   table_rdata,
  input wire [63:0]   table_rdata_on_write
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
  wire [95:0]   cfg_layer_o, cfg_layer_m;
  wire          request_o, request_m, write_o, write_m;
  wire [3:0]    target_o, target_m;
  wire [7:0]    index_o, index_m;
  wire [63:0]   wdata_o, wdata_m;

  original u_original (
    .clk (clk), .aclk (aclk), .rst_n (rst_n), .aresetn (aresetn), .test_mode (test_mode), .scan_en (scan_en),
    .s_axi_awaddr (s_axi_awaddr), .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (awready_o),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (wready_o),
    .s_axi_bresp (bresp_o), .s_axi_bvalid (bvalid_o), .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr), .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (arready_o),
    .s_axi_rdata (rdata_o), .s_axi_rresp (rresp_o), .s_axi_rvalid (rvalid_o), .s_axi_rready (s_axi_rready),
    .status_event_open (status_event_open), .counter_values (counter_values),
    .table_request (request_o), .table_target (target_o), .table_write (write_o), .table_index (index_o),
    .table_wdata (wdata_o), .table_done (table_done), .table_rdata (table_rdata),
    .rst_clk_n (rst_clk_n_o), .aclk_in_reset (aclk_in_reset_o), .cfg_shared (cfg_o), .cfg_layer (cfg_layer_o)
  );

  // Give the mutated copy its own read data on the answer to a write, which the table back check leaves free.
  // The write flag is also kept from the rise of table_request, because aresetn clears table_write while
  // the back units may still complete the write.
  reg request_was_high = 1'b0;
  reg request_write = 1'b0;

  always @($global_clock) begin
    request_was_high <= request_o;
    if (request_o && !request_was_high) begin
      request_write <= write_o;
    end
  end

  wire answer_to_write = table_done && (write_o || request_write);
  wire [63:0] table_rdata_m = answer_to_write ? table_rdata_on_write : table_rdata;

  mutated u_mutated (
    .clk (clk), .aclk (aclk), .rst_n (rst_n), .aresetn (aresetn), .test_mode (test_mode), .scan_en (scan_en),
    .s_axi_awaddr (s_axi_awaddr), .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (awready_m),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (wready_m),
    .s_axi_bresp (bresp_m), .s_axi_bvalid (bvalid_m), .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr), .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (arready_m),
    .s_axi_rdata (rdata_m), .s_axi_rresp (rresp_m), .s_axi_rvalid (rvalid_m), .s_axi_rready (s_axi_rready),
    .status_event_open (status_event_open), .counter_values (counter_values),
    .table_request (request_m), .table_target (target_m), .table_write (write_m), .table_index (index_m),
    .table_wdata (wdata_m), .table_done (table_done), .table_rdata (table_rdata_m),
    .rst_clk_n (rst_clk_n_m), .aclk_in_reset (aclk_in_reset_m), .cfg_shared (cfg_m), .cfg_layer (cfg_layer_m)
  );

  // Answer from the back units, which hold table_done low while rst_clk_n is low (shown by the table_back check)
  always @* begin
    assume (rst_clk_n_o || !table_done);
  end

  // Count steps from power-up
  reg [3:0] power_up_steps = 4'd0;

  always @($global_clock) begin
    if (power_up_steps != 4'd15) begin
      power_up_steps <= power_up_steps + 4'd1;
    end
  end

  // Compare every output in every step.
  // table_request is compared only while rst_clk_n is high, because the front end and the geometry lookups
  // read it only together with rst_clk_n (shown by the table_back check).
  always @* begin
    assert ({awready_o, wready_o, bvalid_o, bresp_o, arready_o} == {awready_m, wready_m, bvalid_m, bresp_m, arready_m});
    assert ({rvalid_o, rresp_o, rdata_o} == {rvalid_m, rresp_m, rdata_m});
    assert ({rst_clk_n_o, aclk_in_reset_o, cfg_o, cfg_layer_o} == {rst_clk_n_m, aclk_in_reset_m, cfg_m, cfg_layer_m});
    assert ({target_o, write_o, index_o, wdata_o} == {target_m, write_m, index_m, wdata_m});
  end

  // Leave table_request unchecked before step SETTLE_STEPS.
  // Until the asserted rst_n has passed both synchronizer stages, rst_clk_n follows their power-up values and a
  // request without reset can differ while it reads high. The table back check with a power-up window of the
  // same length covers what the back units do with such a request, and assumes rst_clk_n low from step
  // SYNC_RESET_STEP to the end of the window, which is asserted here.
  always @* begin
    if (power_up_steps >= SETTLE_STEPS) begin
      assert ((rst_clk_n_o && request_o) == (rst_clk_n_m && request_m));
    end
    if (power_up_steps >= SYNC_RESET_STEP && power_up_steps < SETTLE_STEPS) begin
      assert (!rst_clk_n_o && !rst_clk_n_m);
    end
  end

endmodule

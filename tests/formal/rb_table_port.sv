// Table port of the road builder

module rb_table_port (
  input  logic          clk,
  input  logic          aclk,
  input  logic          rst_n,
  input  logic          aresetn,
  input  logic          test_mode,
  input  logic          scan_en,

  // AXI4-Lite
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [15:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // Signals from the rest of the clk domain
  input  logic          status_event_open,
  input  logic [383:0]  counter_values,

  // Table port of the back units
  output logic          table_request,
  output logic [3:0]    table_target,
  output logic          table_write,
  output logic [7:0]    table_index,
  output logic [63:0]   table_wdata,
  input  logic          table_done,
  input  logic [63:0]   table_rdata,

  // Signals to the rest of the block
  output logic          rst_clk_n,
  output logic          aclk_in_reset,
  output logic [85:0]   cfg_shared,
  output logic [95:0]   cfg_layer
);

  logic         rst_aclk_n;
  logic         clk_in_reset;

  logic         cfg_west_enable;
  logic         cfg_east_enable;
  logic [11:0]  cfg_et_min;
  logic [5:0]   cfg_quality_min;
  logic [10:0]  cfg_west_window;
  logic [10:0]  cfg_east_window;
  logic [5:0]   cfg_share_timeout;
  logic [15:0]  cfg_answer_timeout;
  logic [31:0]  cfg_layer_phi_scale;
  logic [31:0]  cfg_layer_z_scale;
  logic [31:0]  cfg_layer_z_half;

  logic         table_access_request;
  logic         table_access_done;
  logic [63:0]  table_access_rdata;

  // Synchronize the resets as the top does
  rb_reset_sync u_reset_clk (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_clk_n)
  );

  rb_reset_sync u_reset_aclk (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .test_mode   (test_mode),
    .reset_out_n (rst_aclk_n)
  );

  always_ff @(posedge aclk) begin
    clk_in_reset <= ~rst_clk_n;
  end

  assign aclk_in_reset = ~rst_aclk_n;

  // Slave and bridge
  rb_axi_slave #(
    .NUM_LAYERS (4)
  ) u_axi (
    .aclk                 (aclk),
    .rst_aclk_n           (rst_aclk_n),
    .scan_en              (scan_en),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .cfg_west_enable      (cfg_west_enable),
    .cfg_east_enable      (cfg_east_enable),
    .cfg_et_min           (cfg_et_min),
    .cfg_quality_min      (cfg_quality_min),
    .cfg_west_window      (cfg_west_window),
    .cfg_east_window      (cfg_east_window),
    .cfg_share_timeout    (cfg_share_timeout),
    .cfg_answer_timeout   (cfg_answer_timeout),
    .cfg_layer_phi_scale  (cfg_layer_phi_scale),
    .cfg_layer_z_scale    (cfg_layer_z_scale),
    .cfg_layer_z_half     (cfg_layer_z_half),
    .clk_in_reset         (clk_in_reset),
    .status_event_open    (status_event_open),
    .counter_values       (counter_values),
    .table_access_request (table_access_request),
    .table_target         (table_target),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_wdata          (table_wdata),
    .table_access_done    (table_access_done),
    .table_access_rdata   (table_access_rdata)
  );

  assign cfg_shared = {cfg_west_enable, cfg_east_enable, cfg_et_min, cfg_quality_min, cfg_west_window,
                       cfg_east_window, cfg_share_timeout, cfg_answer_timeout};
  assign cfg_layer = {cfg_layer_phi_scale, cfg_layer_z_scale, cfg_layer_z_half};

  rb_table_bridge u_table_bridge (
    .clk            (clk),
    .rst_clk_n      (rst_clk_n),
    .scan_en        (scan_en),
    .access_request (table_access_request),
    .access_done    (table_access_done),
    .access_rdata   (table_access_rdata),
    .table_request  (table_request),
    .table_done     (table_done),
    .table_rdata    (table_rdata)
  );

endmodule

// Table path of the road builder

module rb_table_path (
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
  input  logic          event_close,
  input  logic          seed_load,
  input  logic          seed_first,
  input  logic          seed_final,
  input  logic          seed_kept,
  input  logic [11:0]   seed_et,
  input  logic [9:0]    seed_eta,
  input  logic [13:0]   seed_phi,

  // Signals to the rest of the block
  output logic          rst_clk_n,
  output logic          aclk_in_reset,
  output logic [85:0]   cfg_shared,
  output logic [3:0]    road_valid,
  output logic [3:0]    road_first,
  output logic [3:0]    road_final,
  output logic [511:0]  road_mask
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
  logic         table_request;
  logic [3:0]   table_target;
  logic         table_write;
  logic [7:0]   table_index;
  logic [63:0]  table_wdata;
  logic         table_done;
  logic [63:0]  table_rdata;

  logic         slot_valid;
  logic         slot_kept;
  logic         slot_first;
  logic         slot_final;
  logic [13:0]  slot_phi;
  logic [15:0]  slot_bend;
  logic [15:0]  slot_cot;

  logic [3:0]   geometry_read;
  logic [31:0]  geometry_address;
  logic [3:0]   road_set;
  logic [47:0]  road_phi_low;
  logic [47:0]  road_phi_high;
  logic [47:0]  road_z_low;
  logic [47:0]  road_z_high;
  logic [4:0]   geometry_done;
  logic [319:0] geometry_rdata;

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

  // Table front end
  rb_table_front u_table_front (
    .clk            (clk),
    .rst_clk_n      (rst_clk_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .seed_load      (seed_load),
    .seed_first     (seed_first),
    .seed_final     (seed_final),
    .seed_kept      (seed_kept),
    .seed_et        (seed_et),
    .seed_eta       (seed_eta),
    .seed_phi       (seed_phi),
    .table_request  (table_request),
    .table_target   (table_target),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .geometry_done  (geometry_done[4]),
    .geometry_rdata (geometry_rdata[256 +: 64]),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .slot_valid     (slot_valid),
    .slot_kept      (slot_kept),
    .slot_first     (slot_first),
    .slot_final     (slot_final),
    .slot_phi       (slot_phi),
    .slot_bend      (slot_bend),
    .slot_cot       (slot_cot)
  );

  assign geometry_done[0] = 1'b0;
  assign geometry_rdata[0 +: 64] = 64'd0;

  // Lanes and geometry lookups, named without generate blocks so that the proof script can find each SRAM
  rb_lane u_lane0 (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .event_close (event_close),
    .aclk_in_reset (aclk_in_reset), .cfg_phi_scale (cfg_layer_phi_scale[0 +: 8]),
    .cfg_z_scale (cfg_layer_z_scale[0 +: 8]), .cfg_z_half (cfg_layer_z_half[0 +: 8]),
    .slot_valid (slot_valid), .slot_kept (slot_kept), .slot_first (slot_first), .slot_final (slot_final),
    .slot_phi (slot_phi), .slot_bend (slot_bend), .slot_cot (slot_cot),
    .geometry_read (geometry_read[0]), .geometry_address (geometry_address[0 +: 8]),
    .road_valid (road_valid[0]), .road_first (road_first[0]), .road_final (road_final[0]), .road_set (road_set[0]),
    .road_phi_low (road_phi_low[0 +: 12]), .road_phi_high (road_phi_high[0 +: 12]),
    .road_z_low (road_z_low[0 +: 12]), .road_z_high (road_z_high[0 +: 12])
  );

  rb_geometry #(.LAYER (0)) u_geometry0 (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .test_mode (test_mode),
    .geometry_read (geometry_read[0]), .geometry_address (geometry_address[0 +: 8]), .road_set (road_set[0]),
    .road_phi_low (road_phi_low[0 +: 12]), .road_phi_high (road_phi_high[0 +: 12]),
    .road_z_low (road_z_low[0 +: 12]), .road_z_high (road_z_high[0 +: 12]), .road_mask (road_mask[0 +: 128]),
    .table_request (table_request), .table_target (table_target), .table_write (table_write),
    .table_index (table_index), .table_wdata (table_wdata),
    .chain_done_in (geometry_done[0]), .chain_rdata_in (geometry_rdata[0 +: 64]),
    .chain_done_out (geometry_done[1]), .chain_rdata_out (geometry_rdata[64 +: 64])
  );

  rb_lane u_lane1 (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .event_close (event_close),
    .aclk_in_reset (aclk_in_reset), .cfg_phi_scale (cfg_layer_phi_scale[8 +: 8]),
    .cfg_z_scale (cfg_layer_z_scale[8 +: 8]), .cfg_z_half (cfg_layer_z_half[8 +: 8]),
    .slot_valid (slot_valid), .slot_kept (slot_kept), .slot_first (slot_first), .slot_final (slot_final),
    .slot_phi (slot_phi), .slot_bend (slot_bend), .slot_cot (slot_cot),
    .geometry_read (geometry_read[1]), .geometry_address (geometry_address[8 +: 8]),
    .road_valid (road_valid[1]), .road_first (road_first[1]), .road_final (road_final[1]), .road_set (road_set[1]),
    .road_phi_low (road_phi_low[12 +: 12]), .road_phi_high (road_phi_high[12 +: 12]),
    .road_z_low (road_z_low[12 +: 12]), .road_z_high (road_z_high[12 +: 12])
  );

  rb_geometry #(.LAYER (1)) u_geometry1 (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .test_mode (test_mode),
    .geometry_read (geometry_read[1]), .geometry_address (geometry_address[8 +: 8]), .road_set (road_set[1]),
    .road_phi_low (road_phi_low[12 +: 12]), .road_phi_high (road_phi_high[12 +: 12]),
    .road_z_low (road_z_low[12 +: 12]), .road_z_high (road_z_high[12 +: 12]), .road_mask (road_mask[128 +: 128]),
    .table_request (table_request), .table_target (table_target), .table_write (table_write),
    .table_index (table_index), .table_wdata (table_wdata),
    .chain_done_in (geometry_done[1]), .chain_rdata_in (geometry_rdata[64 +: 64]),
    .chain_done_out (geometry_done[2]), .chain_rdata_out (geometry_rdata[128 +: 64])
  );

  rb_lane u_lane2 (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .event_close (event_close),
    .aclk_in_reset (aclk_in_reset), .cfg_phi_scale (cfg_layer_phi_scale[16 +: 8]),
    .cfg_z_scale (cfg_layer_z_scale[16 +: 8]), .cfg_z_half (cfg_layer_z_half[16 +: 8]),
    .slot_valid (slot_valid), .slot_kept (slot_kept), .slot_first (slot_first), .slot_final (slot_final),
    .slot_phi (slot_phi), .slot_bend (slot_bend), .slot_cot (slot_cot),
    .geometry_read (geometry_read[2]), .geometry_address (geometry_address[16 +: 8]),
    .road_valid (road_valid[2]), .road_first (road_first[2]), .road_final (road_final[2]), .road_set (road_set[2]),
    .road_phi_low (road_phi_low[24 +: 12]), .road_phi_high (road_phi_high[24 +: 12]),
    .road_z_low (road_z_low[24 +: 12]), .road_z_high (road_z_high[24 +: 12])
  );

  rb_geometry #(.LAYER (2)) u_geometry2 (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .test_mode (test_mode),
    .geometry_read (geometry_read[2]), .geometry_address (geometry_address[16 +: 8]), .road_set (road_set[2]),
    .road_phi_low (road_phi_low[24 +: 12]), .road_phi_high (road_phi_high[24 +: 12]),
    .road_z_low (road_z_low[24 +: 12]), .road_z_high (road_z_high[24 +: 12]), .road_mask (road_mask[256 +: 128]),
    .table_request (table_request), .table_target (table_target), .table_write (table_write),
    .table_index (table_index), .table_wdata (table_wdata),
    .chain_done_in (geometry_done[2]), .chain_rdata_in (geometry_rdata[128 +: 64]),
    .chain_done_out (geometry_done[3]), .chain_rdata_out (geometry_rdata[192 +: 64])
  );

  rb_lane u_lane3 (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .event_close (event_close),
    .aclk_in_reset (aclk_in_reset), .cfg_phi_scale (cfg_layer_phi_scale[24 +: 8]),
    .cfg_z_scale (cfg_layer_z_scale[24 +: 8]), .cfg_z_half (cfg_layer_z_half[24 +: 8]),
    .slot_valid (slot_valid), .slot_kept (slot_kept), .slot_first (slot_first), .slot_final (slot_final),
    .slot_phi (slot_phi), .slot_bend (slot_bend), .slot_cot (slot_cot),
    .geometry_read (geometry_read[3]), .geometry_address (geometry_address[24 +: 8]),
    .road_valid (road_valid[3]), .road_first (road_first[3]), .road_final (road_final[3]), .road_set (road_set[3]),
    .road_phi_low (road_phi_low[36 +: 12]), .road_phi_high (road_phi_high[36 +: 12]),
    .road_z_low (road_z_low[36 +: 12]), .road_z_high (road_z_high[36 +: 12])
  );

  rb_geometry #(.LAYER (3)) u_geometry3 (
    .clk (clk), .rst_clk_n (rst_clk_n), .scan_en (scan_en), .test_mode (test_mode),
    .geometry_read (geometry_read[3]), .geometry_address (geometry_address[24 +: 8]), .road_set (road_set[3]),
    .road_phi_low (road_phi_low[36 +: 12]), .road_phi_high (road_phi_high[36 +: 12]),
    .road_z_low (road_z_low[36 +: 12]), .road_z_high (road_z_high[36 +: 12]), .road_mask (road_mask[384 +: 128]),
    .table_request (table_request), .table_target (table_target), .table_write (table_write),
    .table_index (table_index), .table_wdata (table_wdata),
    .chain_done_in (geometry_done[3]), .chain_rdata_in (geometry_rdata[192 +: 64]),
    .chain_done_out (geometry_done[4]), .chain_rdata_out (geometry_rdata[256 +: 64])
  );

endmodule

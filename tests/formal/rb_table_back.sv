// Table back units of the road builder

module rb_table_back (
  input  logic          clk,
  input  logic          rst_clk_n,
  input  logic          scan_en,
  input  logic          test_mode,

  // Seed stream
  input  logic          seed_load,
  input  logic          seed_first,
  input  logic          seed_final,
  input  logic          seed_kept,
  input  logic [11:0]   seed_et,
  input  logic [9:0]    seed_eta,
  input  logic [13:0]   seed_phi,

  // Table port from the bridge and the slave
  input  logic          table_request,
  input  logic [3:0]    table_target,
  input  logic          table_write,
  input  logic [7:0]    table_index,
  input  logic [63:0]   table_wdata,
  output logic          table_done,
  output logic [63:0]   table_rdata,

  // Slot broadcast to the lanes
  output logic          slot_valid,
  output logic          slot_kept,
  output logic          slot_first,
  output logic          slot_final,
  output logic [13:0]   slot_phi,
  output logic [15:0]   slot_bend,
  output logic [15:0]   slot_cot,

  // Geometry lookups of the lanes
  input  logic [3:0]    geometry_read,
  input  logic [31:0]   geometry_address,
  input  logic [3:0]    road_set,
  input  logic [47:0]   road_phi_low,
  input  logic [47:0]   road_phi_high,
  input  logic [47:0]   road_z_low,
  input  logic [47:0]   road_z_high,
  output logic [511:0]  road_mask
);

  logic [4:0]   geometry_done;
  logic [319:0] geometry_rdata;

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

  // Geometry lookups, named without generate blocks so that the proof script can find each SRAM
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

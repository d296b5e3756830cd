// Salina-RB road builder

module salina_rb6 #(
  parameter int NUM_LAYERS = 6
) (
  // Clocks and resets
  input  logic                       clk,
  input  logic                       aclk,
  input  logic                       rst_n,
  input  logic                       aresetn,

  // Cluster input
  input  logic                       clu_valid,
  output logic                       clu_ready,
  input  logic [11:0]                clu_et,
  input  logic [9:0]                 clu_eta,
  input  logic [11:0]                clu_phi,
  input  logic [5:0]                 clu_quality,
  input  logic [11:0]                clu_tag,
  input  logic                       clu_last,

  // Retire
  output logic                       ret_valid,
  input  logic                       ret_ready,
  output logic [11:0]                ret_tag,
  output logic [2*NUM_LAYERS-1:0]    ret_status,

  // Requests
  output logic                       req_valid,
  input  logic                       req_ready,
  output logic [11:0]                req_tag,
  output logic [2:0]                 req_layer,
  output logic [127:0]               req_mask,

  // Answers
  input  logic [NUM_LAYERS-1:0]      ans_valid,
  output logic [NUM_LAYERS-1:0]      ans_ready,
  input  logic [12*NUM_LAYERS-1:0]   ans_tag,
  input  logic [NUM_LAYERS-1:0]      ans_error,

  // West share
  output logic                       shw_out_valid,
  input  logic                       shw_out_ready,
  output logic [53:0]                shw_out_data,
  input  logic                       shw_in_valid,
  output logic                       shw_in_ready,
  input  logic [53:0]                shw_in_data,

  // East share
  output logic                       she_out_valid,
  input  logic                       she_out_ready,
  output logic [53:0]                she_out_data,
  input  logic                       she_in_valid,
  output logic                       she_in_ready,
  input  logic [53:0]                she_in_data,

  // AXI4-Lite
  input  logic [15:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [15:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  // Test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  // Internal resets
  logic                      rst_clk_n;
  logic                      rst_aclk_n;
  logic                      clk_in_reset;
  logic                      aclk_in_reset;

  // Configuration
  logic                      cfg_west_enable;
  logic                      cfg_east_enable;
  logic [11:0]               cfg_et_min;
  logic [5:0]                cfg_quality_min;
  logic [10:0]               cfg_west_window;
  logic [10:0]               cfg_east_window;
  logic [5:0]                cfg_share_timeout;
  logic [15:0]               cfg_answer_timeout;
  logic [NUM_LAYERS-1:0]     cfg_layer_disable;
  logic [8*NUM_LAYERS-1:0]   cfg_layer_phi_scale;
  logic [8*NUM_LAYERS-1:0]   cfg_layer_z_scale;
  logic [8*NUM_LAYERS-1:0]   cfg_layer_z_half;

  // Queue heads between ingest and sorter
  logic [2:0]                own_head_valid;
  logic [143:0]              own_head_word;
  logic [1:0]                own_pop_count;
  logic                      west_head_valid;
  logic [35:0]               west_head_word;
  logic                      west_head_current;
  logic                      west_head_behind;
  logic [11:0]               west_head_tag;
  logic                      west_head_current_next;
  logic                      west_head_behind_next;
  logic                      west_pop;
  logic                      east_head_valid;
  logic [35:0]               east_head_word;
  logic                      east_head_current;
  logic                      east_head_behind;
  logic [11:0]               east_head_tag;
  logic                      east_head_current_next;
  logic                      east_head_behind_next;
  logic                      east_pop;

  // Sorted entries and the seed buffer
  logic                      sorter_clk;
  logic                      top_candidate;
  logic [11:0]               top_et;
  logic [9:0]                top_eta;
  logic [13:0]               top_phi;
  logic [15:0]               sorted_valid;
  logic [191:0]              sorted_et;
  logic [159:0]              sorted_eta;
  logic [223:0]              sorted_phi;
  logic                      seed_busy;

  // Seed stream and event close
  logic                      close_allowed;
  logic                      seed_load;
  logic                      seed_first;
  logic                      seed_final;
  logic                      seed_kept;
  logic [11:0]               seed_et;
  logic [9:0]                seed_eta;
  logic [13:0]               seed_phi;
  logic [11:0]               seed_tag;
  logic                      event_close;
  logic [11:0]               event_tag;
  logic [11:0]               event_next_tag;
  logic [1:0]                share_hold;
  logic                      share_commit;
  logic [1:0]                share_replay;

  // Slot broadcast to the lanes
  logic                      slot_valid;
  logic                      slot_kept;
  logic                      slot_first;
  logic                      slot_final;
  logic [13:0]               slot_phi;
  logic [15:0]               slot_bend;
  logic [15:0]               slot_cot;

  // Unions, collector and scoreboard
  logic [128*NUM_LAYERS-1:0] union_mask;
  logic [NUM_LAYERS-1:0]     union_final;
  logic [127:0]              union_final_mask [NUM_LAYERS];
  logic                      union_read_bank;
  logic                      scoreboard_free;
  logic                      request_taken;
  logic                      request_final;

  // Table access
  logic                      table_access_request;
  logic                      table_access_done;
  logic [63:0]               table_access_rdata;
  logic                      table_request;
  logic [3:0]                table_target;
  logic                      table_write;
  logic [7:0]                table_index;
  logic [63:0]               table_wdata;
  logic                      table_done;
  logic [63:0]               table_rdata;
  logic [NUM_LAYERS:0]       geometry_done;
  logic [63:0]               geometry_rdata [NUM_LAYERS+1];

  // Status and counters
  logic                      status_event_open;
  logic                      inc_clusters_in;
  logic                      inc_clusters_cut;
  logic                      inc_events_closed;
  logic                      inc_share_out_drop_w;
  logic                      inc_share_out_drop_e;
  logic                      inc_share_stale_w;
  logic                      inc_share_stale_e;
  logic                      inc_share_timeout_w;
  logic                      inc_share_timeout_e;
  logic                      inc_tag_errors;
  logic [2:0]                inc_answers_unmatched;
  logic                      inc_events_timed_out;
  logic [383:0]              counter_values;

  logic                      unused_scan_in;
  logic                      unused_seed_tag;
  logic                      unused_union_final;

  // Synchronize the resets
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

  // Show each domain the other's reset.
  // Register the clk-domain reset on aclk before the slave uses it as data, because rst_clk_n arrives through
  // the reset tree of the whole clk domain. The slave sees each change of rst_clk_n one aclk edge later.
  always_ff @(posedge aclk) begin
    clk_in_reset <= ~rst_clk_n;
  end

  assign aclk_in_reset = ~rst_aclk_n;

  // Leave the scan ports to chain stitching in the layout
  assign scan_out = 8'd0;
  assign unused_scan_in = ^scan_in;

  // Ingest, which matches share words against the sorter's open and next tags
  rb_ingest u_ingest (
    .clk                    (clk),
    .rst_clk_n              (rst_clk_n),
    .scan_en                (scan_en),
    .clu_valid              (clu_valid),
    .clu_ready              (clu_ready),
    .clu_et                 (clu_et),
    .clu_eta                (clu_eta),
    .clu_phi                (clu_phi),
    .clu_quality            (clu_quality),
    .clu_tag                (clu_tag),
    .clu_last               (clu_last),
    .shw_out_valid          (shw_out_valid),
    .shw_out_ready          (shw_out_ready),
    .shw_out_data           (shw_out_data),
    .shw_in_valid           (shw_in_valid),
    .shw_in_ready           (shw_in_ready),
    .shw_in_data            (shw_in_data),
    .she_out_valid          (she_out_valid),
    .she_out_ready          (she_out_ready),
    .she_out_data           (she_out_data),
    .she_in_valid           (she_in_valid),
    .she_in_ready           (she_in_ready),
    .she_in_data            (she_in_data),
    .cfg_west_enable        (cfg_west_enable),
    .cfg_east_enable        (cfg_east_enable),
    .cfg_et_min             (cfg_et_min),
    .cfg_quality_min        (cfg_quality_min),
    .cfg_west_window        (cfg_west_window),
    .cfg_east_window        (cfg_east_window),
    .cfg_share_timeout      (cfg_share_timeout),
    .aclk_in_reset          (aclk_in_reset),
    .own_head_valid         (own_head_valid),
    .own_head_word          (own_head_word),
    .own_pop_count          (own_pop_count),
    .west_head_valid        (west_head_valid),
    .west_head_word         (west_head_word),
    .west_head_current      (west_head_current),
    .west_head_behind       (west_head_behind),
    .west_head_tag          (west_head_tag),
    .west_head_current_next (west_head_current_next),
    .west_head_behind_next  (west_head_behind_next),
    .west_pop               (west_pop),
    .east_head_valid        (east_head_valid),
    .east_head_word         (east_head_word),
    .east_head_current      (east_head_current),
    .east_head_behind       (east_head_behind),
    .east_head_tag          (east_head_tag),
    .east_head_current_next (east_head_current_next),
    .east_head_behind_next  (east_head_behind_next),
    .east_pop               (east_pop),
    .open_tag               (event_tag),
    .next_tag               (event_next_tag),
    .share_hold             (share_hold),
    .share_commit           (share_commit),
    .share_replay           (share_replay),
    .inc_clusters_in        (inc_clusters_in),
    .inc_clusters_cut       (inc_clusters_cut),
    .inc_share_out_drop_w   (inc_share_out_drop_w),
    .inc_share_out_drop_e   (inc_share_out_drop_e),
    .inc_tag_errors         (inc_tag_errors)
  );

  // Sorter
  rb_sorter u_sorter (
    .clk                    (clk),
    .rst_clk_n              (rst_clk_n),
    .scan_en                (scan_en),
    .own_head_valid         (own_head_valid),
    .own_head_word          (own_head_word),
    .own_pop_count          (own_pop_count),
    .west_head_valid        (west_head_valid),
    .west_head_word         (west_head_word),
    .west_head_current      (west_head_current),
    .west_head_behind       (west_head_behind),
    .west_head_tag          (west_head_tag),
    .west_head_current_next (west_head_current_next),
    .west_head_behind_next  (west_head_behind_next),
    .west_pop               (west_pop),
    .east_head_valid        (east_head_valid),
    .east_head_word         (east_head_word),
    .east_head_current      (east_head_current),
    .east_head_behind       (east_head_behind),
    .east_head_tag          (east_head_tag),
    .east_head_current_next (east_head_current_next),
    .east_head_behind_next  (east_head_behind_next),
    .east_pop               (east_pop),
    .cfg_west_enable        (cfg_west_enable),
    .cfg_east_enable        (cfg_east_enable),
    .cfg_share_timeout      (cfg_share_timeout),
    .close_allowed          (close_allowed),
    .event_close            (event_close),
    .event_tag              (event_tag),
    .event_next_tag         (event_next_tag),
    .share_hold             (share_hold),
    .share_commit           (share_commit),
    .share_replay           (share_replay),
    .status_event_open      (status_event_open),
    .top_candidate          (top_candidate),
    .top_et                 (top_et),
    .top_eta                (top_eta),
    .top_phi                (top_phi),
    .sorted_valid           (sorted_valid),
    .sorted_et              (sorted_et),
    .sorted_eta             (sorted_eta),
    .sorted_phi             (sorted_phi),
    .seed_busy              (seed_busy),
    .unit_clk               (sorter_clk),
    .inc_events_closed      (inc_events_closed),
    .inc_share_stale_w      (inc_share_stale_w),
    .inc_share_stale_e      (inc_share_stale_e),
    .inc_share_timeout_w    (inc_share_timeout_w),
    .inc_share_timeout_e    (inc_share_timeout_e)
  );

  // Seed buffer, on the sorter's gated clock
  rb_seed_buffer u_seed_buffer (
    .clk           (sorter_clk),
    .rst_clk_n     (rst_clk_n),
    .event_close   (event_close),
    .event_tag     (event_tag),
    .top_candidate (top_candidate),
    .top_et        (top_et),
    .top_eta       (top_eta),
    .top_phi       (top_phi),
    .sorted_valid  (sorted_valid),
    .sorted_et     (sorted_et),
    .sorted_eta    (sorted_eta),
    .sorted_phi    (sorted_phi),
    .seed_load     (seed_load),
    .seed_first    (seed_first),
    .seed_final    (seed_final),
    .seed_kept     (seed_kept),
    .seed_et       (seed_et),
    .seed_eta      (seed_eta),
    .seed_phi      (seed_phi),
    .seed_tag      (seed_tag),
    .busy          (seed_busy)
  );

  // The back units take the event tag at the close, not from the seed stream
  assign unused_seed_tag = ^seed_tag;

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
    .geometry_done  (geometry_done[NUM_LAYERS]),
    .geometry_rdata (geometry_rdata[NUM_LAYERS]),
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

  // Chain the geometry table returns from layer 0 towards the table front end
  assign geometry_done[0] = 1'b0;
  assign geometry_rdata[0] = 64'd0;

  // Road lanes, geometry lookups and unions
  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer
    logic        geometry_read;
    logic [7:0]  geometry_address;
    logic        road_valid;
    logic        road_first;
    logic        road_final;
    logic        road_set;
    logic [11:0] road_phi_low;
    logic [11:0] road_phi_high;
    logic [11:0] road_z_low;
    logic [11:0] road_z_high;
    logic [127:0] road_mask;

    rb_lane u_lane (
      .clk              (clk),
      .rst_clk_n        (rst_clk_n),
      .scan_en          (scan_en),
      .event_close      (event_close),
      .aclk_in_reset    (aclk_in_reset),
      .cfg_phi_scale    (cfg_layer_phi_scale[8*l +: 8]),
      .cfg_z_scale      (cfg_layer_z_scale[8*l +: 8]),
      .cfg_z_half       (cfg_layer_z_half[8*l +: 8]),
      .slot_valid       (slot_valid),
      .slot_kept        (slot_kept),
      .slot_first       (slot_first),
      .slot_final       (slot_final),
      .slot_phi         (slot_phi),
      .slot_bend        (slot_bend),
      .slot_cot         (slot_cot),
      .geometry_read    (geometry_read),
      .geometry_address (geometry_address),
      .road_valid       (road_valid),
      .road_first       (road_first),
      .road_final       (road_final),
      .road_set         (road_set),
      .road_phi_low     (road_phi_low),
      .road_phi_high    (road_phi_high),
      .road_z_low       (road_z_low),
      .road_z_high      (road_z_high)
    );

    rb_geometry #(
      .LAYER (l)
    ) u_geometry (
      .clk              (clk),
      .rst_clk_n        (rst_clk_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .geometry_read    (geometry_read),
      .geometry_address (geometry_address),
      .road_set         (road_set),
      .road_phi_low     (road_phi_low),
      .road_phi_high    (road_phi_high),
      .road_z_low       (road_z_low),
      .road_z_high      (road_z_high),
      .road_mask        (road_mask),
      .table_request    (table_request),
      .table_target     (table_target),
      .table_write      (table_write),
      .table_index      (table_index),
      .table_wdata      (table_wdata),
      .chain_done_in    (geometry_done[l]),
      .chain_rdata_in   (geometry_rdata[l]),
      .chain_done_out   (geometry_done[l+1]),
      .chain_rdata_out  (geometry_rdata[l+1])
    );

    rb_union u_union (
      .clk              (clk),
      .rst_clk_n        (rst_clk_n),
      .scan_en          (scan_en),
      .road_valid       (road_valid),
      .road_first       (road_first),
      .road_final       (road_final),
      .road_mask        (road_mask),
      .read_bank        (union_read_bank),
      .union_mask       (union_mask[128*l +: 128]),
      .union_final      (union_final[l]),
      .union_final_mask (union_final_mask[l])
    );
  end

  // Request collector, fed directly by the union of layer 0
  always_comb begin
    unused_union_final = 1'b0;
    for (int l = 1; l < NUM_LAYERS; l++) begin
      unused_union_final = unused_union_final ^ union_final[l] ^ (^union_final_mask[l]);
    end
  end

  rb_collector #(
    .NUM_LAYERS (NUM_LAYERS)
  ) u_collector (
    .clk               (clk),
    .rst_clk_n         (rst_clk_n),
    .scan_en           (scan_en),
    .event_close       (event_close),
    .event_tag         (event_tag),
    .cfg_layer_disable (cfg_layer_disable),
    .scoreboard_free   (scoreboard_free),
    .close_allowed     (close_allowed),
    .union_mask        (union_mask),
    .union_final       (union_final[0]),
    .union_final_mask  (union_final_mask[0]),
    .union_read_bank   (union_read_bank),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_tag           (req_tag),
    .req_layer         (req_layer),
    .req_mask          (req_mask),
    .request_taken     (request_taken),
    .request_final     (request_final)
  );

  // Scoreboard
  rb_scoreboard #(
    .NUM_LAYERS (NUM_LAYERS)
  ) u_scoreboard (
    .clk                   (clk),
    .rst_clk_n             (rst_clk_n),
    .scan_en               (scan_en),
    .cfg_answer_timeout    (cfg_answer_timeout),
    .cfg_layer_disable     (cfg_layer_disable),
    .event_close           (event_close),
    .event_tag             (event_tag),
    .scoreboard_free       (scoreboard_free),
    .request_taken         (request_taken),
    .request_layer         (req_layer),
    .request_final         (request_final),
    .ans_valid             (ans_valid),
    .ans_ready             (ans_ready),
    .ans_tag               (ans_tag),
    .ans_error             (ans_error),
    .ret_valid             (ret_valid),
    .ret_ready             (ret_ready),
    .ret_tag               (ret_tag),
    .ret_status            (ret_status),
    .inc_answers_unmatched (inc_answers_unmatched),
    .inc_events_timed_out  (inc_events_timed_out)
  );

  // AXI4-Lite slave and configuration
  rb_axi_slave #(
    .NUM_LAYERS (NUM_LAYERS)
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
    .cfg_layer_disable    (cfg_layer_disable),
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

  // Table access, clk side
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

  // Event counters
  rb_counters u_counters (
    .clk                   (clk),
    .rst_clk_n             (rst_clk_n),
    .scan_en               (scan_en),
    .inc_clusters_in       (inc_clusters_in),
    .inc_clusters_cut      (inc_clusters_cut),
    .inc_events_closed     (inc_events_closed),
    .inc_share_out_drop_w  (inc_share_out_drop_w),
    .inc_share_out_drop_e  (inc_share_out_drop_e),
    .inc_share_stale_w     (inc_share_stale_w),
    .inc_share_stale_e     (inc_share_stale_e),
    .inc_share_timeout_w   (inc_share_timeout_w),
    .inc_share_timeout_e   (inc_share_timeout_e),
    .inc_tag_errors        (inc_tag_errors),
    .inc_answers_unmatched (inc_answers_unmatched),
    .inc_events_timed_out  (inc_events_timed_out),
    .counter_values        (counter_values)
  );

endmodule

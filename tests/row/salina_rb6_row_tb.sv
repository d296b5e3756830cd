// Row of four instances

`timescale 1ns/1ps

module salina_rb6_row_tb;

  import rb_model_pkg::*;

  localparam int NUM_SECTORS = 4;
  localparam int MAX_EVENTS = 128;
  localparam int MAX_COUNT = 40;
  localparam int MAX_WORDS = MAX_COUNT * MAX_EVENTS;
  localparam int MAX_SHARE_WORDS = MAX_WORDS + MAX_EVENTS;
  localparam int REPORT_LIMIT = 30;
  localparam int FIRST_TAG = 4084;
  localparam int SHARE_LATENCY_BOUND = 4;
  localparam int REQUEST_LATENCY_BOUND = 30;

  // Clocks
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  initial begin
    clk = 1'b0;
    forever #3.571 clk = ~clk;
  end

  initial begin
    aclk = 1'b0;
    #3.571;
    forever begin
      aclk = ~aclk;
      #7.142;
    end
  end

  // Count clk edges; edge n is the n-th rising edge
  int cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Ports of each sector
  logic        clu_valid [NUM_SECTORS];
  logic        clu_ready [NUM_SECTORS];
  logic [11:0] clu_et [NUM_SECTORS];
  logic [9:0]  clu_eta [NUM_SECTORS];
  logic [11:0] clu_phi [NUM_SECTORS];
  logic [5:0]  clu_quality [NUM_SECTORS];
  logic [11:0] clu_tag [NUM_SECTORS];
  logic        clu_last [NUM_SECTORS];

  logic        ret_valid [NUM_SECTORS];
  logic        ret_ready [NUM_SECTORS];
  logic [11:0] ret_tag [NUM_SECTORS];
  logic [11:0] ret_status [NUM_SECTORS];

  logic         req_valid [NUM_SECTORS];
  logic         req_ready [NUM_SECTORS];
  logic [11:0]  req_tag [NUM_SECTORS];
  logic [2:0]   req_layer [NUM_SECTORS];
  logic [127:0] req_mask [NUM_SECTORS];

  logic [NUM_LAYERS-1:0]    ans_valid [NUM_SECTORS];
  logic [NUM_LAYERS-1:0]    ans_ready [NUM_SECTORS];
  logic [12*NUM_LAYERS-1:0] ans_tag [NUM_SECTORS];
  logic [NUM_LAYERS-1:0]    ans_error [NUM_SECTORS];

  logic        shw_out_valid [NUM_SECTORS];
  logic        shw_out_ready [NUM_SECTORS];
  logic [53:0] shw_out_data [NUM_SECTORS];
  logic        shw_in_valid [NUM_SECTORS];
  logic        shw_in_ready [NUM_SECTORS];
  logic [53:0] shw_in_data [NUM_SECTORS];
  logic        she_out_valid [NUM_SECTORS];
  logic        she_out_ready [NUM_SECTORS];
  logic [53:0] she_out_data [NUM_SECTORS];
  logic        she_in_valid [NUM_SECTORS];
  logic        she_in_ready [NUM_SECTORS];
  logic [53:0] she_in_data [NUM_SECTORS];

  logic [15:0] s_axi_awaddr [NUM_SECTORS];
  logic        s_axi_awvalid [NUM_SECTORS];
  logic        s_axi_awready [NUM_SECTORS];
  logic [31:0] s_axi_wdata [NUM_SECTORS];
  logic [3:0]  s_axi_wstrb [NUM_SECTORS];
  logic        s_axi_wvalid [NUM_SECTORS];
  logic        s_axi_wready [NUM_SECTORS];
  logic [1:0]  s_axi_bresp [NUM_SECTORS];
  logic        s_axi_bvalid [NUM_SECTORS];
  logic        s_axi_bready [NUM_SECTORS];
  logic [15:0] s_axi_araddr [NUM_SECTORS];
  logic        s_axi_arvalid [NUM_SECTORS];
  logic        s_axi_arready [NUM_SECTORS];
  logic [31:0] s_axi_rdata [NUM_SECTORS];
  logic [1:0]  s_axi_rresp [NUM_SECTORS];
  logic        s_axi_rvalid [NUM_SECTORS];
  logic        s_axi_rready [NUM_SECTORS];

  logic [7:0] scan_out [NUM_SECTORS];

  // Sectors, west to east
  genvar sector;
  generate
    for (sector = 0; sector < NUM_SECTORS; sector = sector + 1) begin : g_sector
      salina_rb6 #(.NUM_LAYERS(NUM_LAYERS)) u_salina_rb6 (
        .clk           (clk),
        .aclk          (aclk),
        .rst_n         (rst_n),
        .aresetn       (aresetn),
        .clu_valid     (clu_valid[sector]),
        .clu_ready     (clu_ready[sector]),
        .clu_et        (clu_et[sector]),
        .clu_eta       (clu_eta[sector]),
        .clu_phi       (clu_phi[sector]),
        .clu_quality   (clu_quality[sector]),
        .clu_tag       (clu_tag[sector]),
        .clu_last      (clu_last[sector]),
        .ret_valid     (ret_valid[sector]),
        .ret_ready     (ret_ready[sector]),
        .ret_tag       (ret_tag[sector]),
        .ret_status    (ret_status[sector]),
        .req_valid     (req_valid[sector]),
        .req_ready     (req_ready[sector]),
        .req_tag       (req_tag[sector]),
        .req_layer     (req_layer[sector]),
        .req_mask      (req_mask[sector]),
        .ans_valid     (ans_valid[sector]),
        .ans_ready     (ans_ready[sector]),
        .ans_tag       (ans_tag[sector]),
        .ans_error     (ans_error[sector]),
        .shw_out_valid (shw_out_valid[sector]),
        .shw_out_ready (shw_out_ready[sector]),
        .shw_out_data  (shw_out_data[sector]),
        .shw_in_valid  (shw_in_valid[sector]),
        .shw_in_ready  (shw_in_ready[sector]),
        .shw_in_data   (shw_in_data[sector]),
        .she_out_valid (she_out_valid[sector]),
        .she_out_ready (she_out_ready[sector]),
        .she_out_data  (she_out_data[sector]),
        .she_in_valid  (she_in_valid[sector]),
        .she_in_ready  (she_in_ready[sector]),
        .she_in_data   (she_in_data[sector]),
        .s_axi_awaddr  (s_axi_awaddr[sector]),
        .s_axi_awvalid (s_axi_awvalid[sector]),
        .s_axi_awready (s_axi_awready[sector]),
        .s_axi_wdata   (s_axi_wdata[sector]),
        .s_axi_wstrb   (s_axi_wstrb[sector]),
        .s_axi_wvalid  (s_axi_wvalid[sector]),
        .s_axi_wready  (s_axi_wready[sector]),
        .s_axi_bresp   (s_axi_bresp[sector]),
        .s_axi_bvalid  (s_axi_bvalid[sector]),
        .s_axi_bready  (s_axi_bready[sector]),
        .s_axi_araddr  (s_axi_araddr[sector]),
        .s_axi_arvalid (s_axi_arvalid[sector]),
        .s_axi_arready (s_axi_arready[sector]),
        .s_axi_rdata   (s_axi_rdata[sector]),
        .s_axi_rresp   (s_axi_rresp[sector]),
        .s_axi_rvalid  (s_axi_rvalid[sector]),
        .s_axi_rready  (s_axi_rready[sector]),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out[sector])
      );

      // Join the share ports as on the chip, with both row ends idle
      if (sector == 0) begin : g_west_end
        assign shw_in_valid[sector] = 1'b0;
        assign shw_in_data[sector] = '0;
        assign shw_out_ready[sector] = 1'b0;
      end
      else begin : g_west_link
        assign shw_in_valid[sector] = she_out_valid[sector-1];
        assign shw_in_data[sector] = she_out_data[sector-1];
        assign she_out_ready[sector-1] = shw_in_ready[sector];
      end

      if (sector == NUM_SECTORS - 1) begin : g_east_end
        assign she_in_valid[sector] = 1'b0;
        assign she_in_data[sector] = '0;
        assign she_out_ready[sector] = 1'b0;
      end
      else begin : g_east_link
        assign she_in_valid[sector] = shw_out_valid[sector+1];
        assign she_in_data[sector] = shw_out_data[sector+1];
        assign shw_out_ready[sector+1] = she_in_ready[sector];
      end
    end
  endgenerate

  // Failure reporting
  int errors;
  int checks;

  initial begin
    errors = 0;
    checks = 0;
  end

  function automatic void report_error(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors == REPORT_LIMIT) $display("MISMATCH further mismatches are counted but not printed");
  endfunction

  // Run settings
  int busy_sectors;
  int num_events;
  int seed;
  int backpressure_from;

  // Configuration of each sector
  cuts_t            cuts [NUM_SECTORS];
  logic [31:0]      control_value [NUM_SECTORS];
  logic [31:0]      layer_value [NUM_SECTORS][NUM_LAYERS];
  layer_constants_t constants [NUM_SECTORS][NUM_LAYERS];
  rb_tables         tables [NUM_SECTORS];

  // Stimulus and expectations
  cluster_queue_t own_words [MAX_EVENTS][NUM_SECTORS];
  mask_t          expected_masks [MAX_EVENTS][NUM_SECTORS][NUM_LAYERS];
  logic           answer_error [MAX_EVENTS][NUM_SECTORS][NUM_LAYERS];
  int             answer_delay [MAX_EVENTS][NUM_SECTORS][NUM_LAYERS];
  int             last_word_edge [MAX_EVENTS][NUM_SECTORS];
  int             word_edges [NUM_SECTORS][MAX_WORDS];
  int             clusters_sent [NUM_SECTORS];
  int             clusters_cut [NUM_SECTORS];

  function automatic int event_tag(int event_index);
    return (FIRST_TAG + event_index) % TAG_MODULO;
  endfunction

  // Draw a phi that lies near a sector edge more often than not
  function automatic int draw_phi();
    int choice = $urandom_range(0, 99);
    if (choice < 35) return $urandom_range(0, 620);
    if (choice < 70) return $urandom_range(3475, 4095);
    return $urandom_range(0, 4095);
  endfunction

  // Draw an E_T with frequent ties
  function automatic int draw_et();
    int choice = $urandom_range(0, 99);
    if (choice < 6) return 0;
    if (choice < 36) return 40 * $urandom_range(1, 5);
    if (choice < 92) return $urandom_range(1, 320);
    return $urandom_range(321, 4095);
  endfunction

  // Draw a cluster count, sometimes far above a neighbour's
  function automatic int draw_count();
    int choice = $urandom_range(0, 99);
    if (choice < 8) return 0;
    if (choice < 20) return $urandom_range(1, 6);
    if (choice < 92) return $urandom_range(12, 24);
    return $urandom_range(30, MAX_COUNT);
  endfunction

  // Choose constants and tables of each sector
  task automatic choose_configuration();
    for (int s = 0; s < NUM_SECTORS; s++) begin
      control_value[s] = {30'd0, s < NUM_SECTORS - 1, s > 0};
      cuts[s].et_min = 6 + s;
      cuts[s].quality_min = 3 + s;
      cuts[s].west_window = 512 + 24 * s;
      cuts[s].east_window = 520 + 16 * (NUM_SECTORS - 1 - s);
      for (int l = 0; l < NUM_LAYERS; l++) begin
        layer_value[s][l] = {8'd0, 8'(12 + 4 * l + s), 8'(40 + 8 * l + 2 * s), 8'(20 + 6 * l + s)};
        constants[s][l] = layer_constants(layer_value[s][l]);
      end
      tables[s] = new();
      for (int w = 0; w < TABLE_WORDS; w++) begin
        tables[s].bend[w] = 16'(2400 * 12 / (w + 12) + 3 * s);
        tables[s].cot[w] = 16'((w - 128) * 64 + 5 * s);
      end
      for (int l = 0; l < NUM_LAYERS; l++) begin
        int phi_offset = (37 * l + 11 * s) % 200;
        int z_offset = (53 * l + 29 * s) % 400;
        for (int w = 0; w < TABLE_WORDS; w++) begin
          int phi_centre = 256 * (w % 16) + 128;
          int z_centre = 256 * (w / 16) + 128;
          int column = 0;
          int row = 0;
          int column_edge [17];
          int row_edge [9];
          for (int c = 0; c <= 16; c++) column_edge[c] = 256 * c + phi_offset - 100;
          for (int r = 0; r <= 8; r++) row_edge[r] = 512 * r + z_offset - 200;
          column_edge[0] = 0;
          column_edge[16] = 4095;
          row_edge[0] = 0;
          row_edge[8] = 4095;
          for (int c = 0; c < 16; c++) if (column_edge[c] <= phi_centre) column = c;
          for (int r = 0; r < 8; r++) if (row_edge[r] <= z_centre) row = r;
          tables[s].geometry[l][w] = geometry_word(column, row, column_edge[column], column_edge[column + 1],
                                                   row_edge[row], row_edge[row + 1], $urandom_range(0, 255));
        end
      end
    end
  endtask

  // Choose every event's words in every sector
  task automatic choose_events();
    for (int e = 0; e < num_events; e++) begin
      for (int s = 0; s < NUM_SECTORS; s++) begin
        int count = draw_count();
        own_words[e][s] = {};
        for (int n = 0; n < count; n++) begin
          own_words[e][s].push_back(make_cluster(draw_et(), $urandom_range(0, 1023), draw_phi(),
                                                 $urandom_range(0, 63)));
        end
        if (count == 0) own_words[e][s].push_back(make_cluster(0, 0, 0, 0));
        for (int l = 0; l < NUM_LAYERS; l++) begin
          answer_error[e][s][l] = ($urandom_range(0, 9) == 0);
          answer_delay[e][s][l] = $urandom_range(1, (e >= backpressure_from) ? 24 : 6);
        end
      end
    end
  endtask

  // Clusters that a sector receives from one neighbour in one event
  function automatic cluster_queue_t shared_clusters(int e, int sender, int side);
    cluster_queue_t result;
    foreach (own_words[e][sender][n]) begin
      if (forwards(own_words[e][sender][n], cuts[sender], side)) result.push_back(own_words[e][sender][n]);
    end
    return result;
  endfunction

  // Compute the expected masks from the model
  task automatic compute_expectations();
    int seeds_total;
    int shared_total;
    int crowded_events;
    int nonzero_masks;
    int crossing_masks;
    seeds_total = 0;
    shared_total = 0;
    crowded_events = 0;
    nonzero_masks = 0;
    crossing_masks = 0;
    for (int e = 0; e < num_events; e++) begin
      for (int s = 0; s < NUM_SECTORS; s++) begin
        cluster_queue_t from_west;
        cluster_queue_t from_east;
        candidate_queue_t candidates;
        candidate_queue_t seeds;
        cluster_queue_t none;
        mask_t masks [NUM_LAYERS];
        mask_t own_only [NUM_LAYERS];
        none = {};
        from_west = {};
        from_east = {};
        if (s > 0) from_west = shared_clusters(e, s - 1, SOURCE_EAST);
        if (s < NUM_SECTORS - 1) from_east = shared_clusters(e, s + 1, SOURCE_WEST);
        shared_total += from_west.size() + from_east.size();
        candidates = event_candidates(own_words[e][s], cuts[s], from_west, from_east);
        seeds = top_seeds(candidates);
        seeds_total += seeds.size();
        if (candidates.size() > NUM_SEEDS) crowded_events++;
        masks_from_clusters(own_words[e][s], cuts[s], from_west, from_east, constants[s], tables[s], masks);
        masks_from_clusters(own_words[e][s], cuts[s], none, none, constants[s], tables[s], own_only);
        for (int l = 0; l < NUM_LAYERS; l++) begin
          expected_masks[e][s][l] = masks[l];
          if (masks[l] != '0) nonzero_masks++;
          if (masks[l] != own_only[l]) crossing_masks++;
        end
      end
    end
    $display("ROW model: %0d events in %0d sectors, %0d shared clusters, %0d seeds", num_events, NUM_SECTORS,
             shared_total, seeds_total);
    $display("ROW model: %0d of %0d masks not zero, %0d changed by neighbours' clusters, %0d events over 16 candidates",
             nonzero_masks, num_events * NUM_SECTORS * NUM_LAYERS, crossing_masks, crowded_events);
  endtask

  // AXI4-Lite master of one sector
  task automatic axi_write(int s, logic [15:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    int wait_cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    wait_cycles = 0;
    s_axi_awaddr[s] = address;
    s_axi_wdata[s] = data;
    s_axi_wstrb[s] = 4'hf;
    s_axi_awvalid[s] = 1'b1;
    s_axi_wvalid[s] = 1'b1;
    while (!(address_done && data_done)) begin
      @(negedge aclk);
      if (s_axi_awvalid[s] && s_axi_awready[s]) address_done = 1'b1;
      if (s_axi_wvalid[s] && s_axi_wready[s]) data_done = 1'b1;
      @(posedge aclk);
      #1;
      if (address_done) s_axi_awvalid[s] = 1'b0;
      if (data_done) s_axi_wvalid[s] = 1'b0;
      wait_cycles++;
      if (wait_cycles > 100) begin
        report_error($sformatf("sector %0d: AXI write to 0x%04h not taken in 100 aclk cycles", s, address));
        break;
      end
    end
    s_axi_awvalid[s] = 1'b0;
    s_axi_wvalid[s] = 1'b0;
    wait_cycles = 0;
    forever begin
      @(negedge aclk);
      if (s_axi_bvalid[s]) break;
      wait_cycles++;
      if (wait_cycles > 100) begin
        report_error($sformatf("sector %0d: no write response for 0x%04h in 100 aclk cycles", s, address));
        break;
      end
    end
    if (s_axi_bvalid[s] && s_axi_bresp[s] != RESP_OKAY) begin
      report_error($sformatf("sector %0d: write to 0x%04h answered %0d, expected OKAY", s, address, s_axi_bresp[s]));
    end
    @(posedge aclk);
    #1;
  endtask

  task automatic axi_read(int s, logic [15:0] address, output logic [31:0] data);
    int wait_cycles;
    wait_cycles = 0;
    data = '0;
    s_axi_araddr[s] = address;
    s_axi_arvalid[s] = 1'b1;
    forever begin
      @(negedge aclk);
      if (s_axi_arready[s]) break;
      wait_cycles++;
      if (wait_cycles > 100) begin
        report_error($sformatf("sector %0d: AXI read of 0x%04h not taken in 100 aclk cycles", s, address));
        break;
      end
    end
    @(posedge aclk);
    #1;
    s_axi_arvalid[s] = 1'b0;
    wait_cycles = 0;
    forever begin
      @(negedge aclk);
      if (s_axi_rvalid[s]) break;
      wait_cycles++;
      if (wait_cycles > 100) begin
        report_error($sformatf("sector %0d: no read response for 0x%04h in 100 aclk cycles", s, address));
        break;
      end
    end
    data = s_axi_rdata[s];
    if (s_axi_rresp[s] != RESP_OKAY) begin
      report_error($sformatf("sector %0d: read of 0x%04h answered %0d, expected OKAY", s, address, s_axi_rresp[s]));
    end
    @(posedge aclk);
    #1;
  endtask

  // Write a register and read it back
  task automatic write_register(int s, int address, logic [31:0] value);
    logic [31:0] read_value;
    axi_write(s, 16'(address), value);
    axi_read(s, 16'(address), read_value);
    checks++;
    if (read_value != value) begin
      report_error($sformatf("sector %0d: register 0x%04h reads 0x%08h after writing 0x%08h", s, address, read_value,
                             value));
    end
  endtask

  // Write registers and tables of one sector
  task automatic configure_sector(int s);
    logic [31:0] id;
    axi_read(s, 16'(ADDR_ID), id);
    if (id != ID_VALUE) report_error($sformatf("sector %0d: ID 0x%08h, expected 0x%08h", s, id, ID_VALUE));
    write_register(s, ADDR_CUTS, {10'd0, 6'(cuts[s].quality_min), 4'd0, 12'(cuts[s].et_min)});
    write_register(s, ADDR_SHARE_WINDOW, {5'd0, 11'(cuts[s].east_window), 5'd0, 11'(cuts[s].west_window)});
    write_register(s, ADDR_SHARE_TIMEOUT, 32'd48);
    for (int l = 0; l < NUM_LAYERS; l++) write_register(s, ADDR_LAYER + 4 * l, layer_value[s][l]);
    for (int w = 0; w < TABLE_WORDS; w++) begin
      axi_write(s, 16'(bend_address(w)), {16'd0, tables[s].bend[w]});
      axi_write(s, 16'(cot_address(w)), {16'd0, tables[s].cot[w]});
    end
    for (int l = 0; l < NUM_LAYERS; l++) begin
      for (int w = 0; w < TABLE_WORDS; w++) begin
        axi_write(s, 16'(geometry_address(l, w, 0)), tables[s].geometry[l][w][31:0]);
        axi_write(s, 16'(geometry_address(l, w, 1)), tables[s].geometry[l][w][63:32]);
      end
    end
    write_register(s, ADDR_CONTROL, control_value[s]);
  endtask

  // Send one event's words on one sector's cluster input, one a cycle
  task automatic send_event(int s, int e);
    int count = own_words[e][s].size();
    for (int n = 0; n < count; n++) begin
      cluster_t word = own_words[e][s][n];
      clu_et[s] = word.et;
      clu_eta[s] = word.eta;
      clu_phi[s] = word.phi;
      clu_quality[s] = word.quality;
      clu_tag[s] = 12'(event_tag(e));
      clu_last[s] = (n == count - 1);
      clu_valid[s] = 1'b1;
      forever begin
        @(negedge clk);
        if (clu_ready[s]) break;
      end
      word_edges[s][clusters_sent[s]] = cycle + 1;
      if (n == count - 1) last_word_edge[e][s] = cycle + 1;
      clusters_sent[s]++;
      if (is_cut(word, cuts[s])) clusters_cut[s]++;
      @(posedge clk);
      #1;
      clu_valid[s] = 1'b0;
    end
  endtask

  // Start every event at the same edge in all sectors.
  // Without backpressure an event starts 22 edges after the previous one's last word, so that its close never
  // waits for the 20-cycle close spacing and the latency bound applies. Later events follow at max(N, 22).
  task automatic send_all_events();
    for (int e = 0; e < num_events; e++) begin
      int start = cycle;
      int next_start;
      busy_sectors = NUM_SECTORS;
      for (int s = 0; s < NUM_SECTORS; s++) begin
        fork
          automatic int sector_index = s;
          automatic int event_index = e;
          begin
            send_event(sector_index, event_index);
            busy_sectors--;
          end
        join_none
      end
      wait (busy_sectors == 0);
      next_start = (e + 1 >= backpressure_from) ? start + 22 : cycle + 22;
      while (cycle < next_start) begin
        @(posedge clk);
        #1;
      end
      if (e % 16 == 15) $display("ROW cycle %0d: %0d events sent", cycle, e + 1);
    end
  endtask

  // Share outputs: expected words, the input word that each comes from, and the event of the next word
  share_word_t link_expected [NUM_SECTORS][2][MAX_SHARE_WORDS];
  int          link_source [NUM_SECTORS][2][MAX_SHARE_WORDS];
  int          link_head [NUM_SECTORS][2];
  int          link_tail [NUM_SECTORS][2];
  int          link_event [NUM_SECTORS][2];
  int          share_latency_max;

  initial share_latency_max = 0;

  function automatic void expect_share_words(int e, int s, int side);
    share_queue_t words = share_words(own_words[e][s], event_tag(e), cuts[s], side);
    int last_index = own_words[e][s].size() - 1;
    int sources [$];
    foreach (own_words[e][s][n]) begin
      if (forwards(own_words[e][s][n], cuts[s], side)) sources.push_back(n);
    end
    if (!forwards(own_words[e][s][last_index], cuts[s], side)) sources.push_back(last_index);
    if (sources.size() != words.size()) begin
      report_error($sformatf("sector %0d event %0d: share word count differs from the model", s, e));
    end
    foreach (words[n]) begin
      link_expected[s][side - 1][link_tail[s][side - 1]] = words[n];
      link_source[s][side - 1][link_tail[s][side - 1]] = sources[n];
      link_tail[s][side - 1]++;
    end
  endfunction

  // Track the words of each event in each sector to map share words to their input edge
  int word_offset [MAX_EVENTS][NUM_SECTORS];

  task automatic check_share_word(int s, int side, logic [53:0] data);
    int handshake_edge = cycle + 1;
    string side_name = (side == SOURCE_WEST) ? "west" : "east";
    if (link_head[s][side - 1] == link_tail[s][side - 1]) begin
      report_error($sformatf("sector %0d %s share output: unexpected word 0x%014h", s, side_name, data));
      return;
    end
    begin
      share_word_t expected = link_expected[s][side - 1][link_head[s][side - 1]];
      int source = link_source[s][side - 1][link_head[s][side - 1]];
      int e = link_event[s][side - 1];
      int latency = handshake_edge - word_edges[s][word_offset[e][s] + source];
      link_head[s][side - 1]++;
      checks++;
      if (data != expected) begin
        report_error($sformatf("sector %0d %s share output event %0d: word 0x%014h, expected 0x%014h", s,
                               side_name, e, data, expected));
      end
      if (latency > share_latency_max) share_latency_max = latency;
      if (e < backpressure_from && latency > SHARE_LATENCY_BOUND) begin
        report_error($sformatf("sector %0d %s share output event %0d: %0d edges from input, bound %0d", s,
                               side_name, e, latency, SHARE_LATENCY_BOUND));
      end
      if (share_last(expected)) link_event[s][side - 1]++;
    end
  endtask

  // Request, answer and retire bookkeeping of each sector, answers in event order on each port
  int request_event [NUM_SECTORS];
  int request_layer [NUM_SECTORS];
  int retire_event [NUM_SECTORS];
  int requests_checked;
  int retires_checked;
  int request_latency_max;
  int request_latency_max_backpressure;
  int answer_due [NUM_SECTORS][NUM_LAYERS][MAX_EVENTS];
  int answer_head [NUM_SECTORS][NUM_LAYERS];
  int answer_tail [NUM_SECTORS][NUM_LAYERS];

  initial begin
    requests_checked = 0;
    retires_checked = 0;
    request_latency_max = 0;
    request_latency_max_backpressure = 0;
  end

  function automatic int event_edge_zero(int e, int s);
    int edge_zero = last_word_edge[e][s];
    if (s > 0 && last_word_edge[e][s - 1] > edge_zero) edge_zero = last_word_edge[e][s - 1];
    if (s < NUM_SECTORS - 1 && last_word_edge[e][s + 1] > edge_zero) edge_zero = last_word_edge[e][s + 1];
    return edge_zero;
  endfunction

  task automatic check_request(int s);
    int handshake_edge = cycle + 1;
    int e = request_event[s];
    int l = request_layer[s];
    if (e >= num_events) begin
      report_error($sformatf("sector %0d: unexpected request tag %0d layer %0d", s, req_tag[s], req_layer[s]));
      return;
    end
    checks++;
    requests_checked++;
    if (req_tag[s] != 12'(event_tag(e)) || req_layer[s] != 3'(l)) begin
      report_error($sformatf("sector %0d: request tag %0d layer %0d, expected event %0d tag %0d layer %0d", s,
                             req_tag[s], req_layer[s], e, event_tag(e), l));
    end
    if (req_mask[s] != expected_masks[e][s][l]) begin
      report_error($sformatf("sector %0d event %0d tag %0d layer %0d: mask %032h, expected %032h", s, e,
                             event_tag(e), l, req_mask[s], expected_masks[e][s][l]));
    end
    if (l == 0) begin
      int latency = handshake_edge - event_edge_zero(e, s);
      if (e < backpressure_from) begin
        if (latency > request_latency_max) request_latency_max = latency;
        if (latency > REQUEST_LATENCY_BOUND) begin
          report_error($sformatf("sector %0d event %0d: first request %0d edges after edge 0, bound %0d", s, e,
                                 latency, REQUEST_LATENCY_BOUND));
        end
      end
      else if (latency > request_latency_max_backpressure) begin
        request_latency_max_backpressure = latency;
      end
    end
    answer_due[s][l][e] = handshake_edge + answer_delay[e][s][l];
    answer_tail[s][l] = e + 1;
    if (l == NUM_LAYERS - 1) begin
      request_event[s]++;
      request_layer[s] = 0;
    end
    else begin
      request_layer[s]++;
    end
  endtask

  task automatic check_retire(int s);
    int e = retire_event[s];
    logic [11:0] status;
    if (e >= num_events) begin
      report_error($sformatf("sector %0d: unexpected retire tag %0d", s, ret_tag[s]));
      return;
    end
    for (int l = 0; l < NUM_LAYERS; l++) status[2 * l +: 2] = layer_status(1'b1, answer_error[e][s][l]);
    checks++;
    retires_checked++;
    if (ret_tag[s] != 12'(event_tag(e)) || ret_status[s] != status) begin
      report_error($sformatf("sector %0d: retire tag %0d status %03h, expected tag %0d status %03h", s, ret_tag[s],
                             ret_status[s], event_tag(e), status));
    end
    retire_event[s]++;
  endtask

  // Hold-until-handshake state of each valid output
  logic         request_held [NUM_SECTORS];
  logic [142:0] request_word [NUM_SECTORS];
  logic         retire_held [NUM_SECTORS];
  logic [23:0]  retire_word [NUM_SECTORS];
  logic         share_held [NUM_SECTORS][2];
  logic [53:0]  share_held_word [NUM_SECTORS][2];

  // Monitors sample at the falling edge, so a handshake seen there happens at the next rising edge
  logic started;

  initial started = 1'b0;

  always @(negedge clk) begin
    if (started) begin
      for (int s = 0; s < NUM_SECTORS; s++) begin
        logic [142:0] word;
        logic [23:0]  retire_value;

        // Requests
        word = {req_tag[s], req_layer[s], req_mask[s]};
        if (request_held[s] && (!req_valid[s] || word != request_word[s])) begin
          report_error($sformatf("sector %0d: request dropped or changed before its handshake", s));
        end
        request_held[s] = req_valid[s] && !req_ready[s];
        request_word[s] = word;
        if (req_valid[s] && req_ready[s]) check_request(s);

        // Retire
        retire_value = {ret_tag[s], ret_status[s]};
        if (retire_held[s] && (!ret_valid[s] || retire_value != retire_word[s])) begin
          report_error($sformatf("sector %0d: retire word dropped or changed before its handshake", s));
        end
        retire_held[s] = ret_valid[s] && !ret_ready[s];
        retire_word[s] = retire_value;
        if (ret_valid[s] && ret_ready[s]) check_retire(s);

        // Share outputs
        if (share_held[s][0] && (!shw_out_valid[s] || shw_out_data[s] != share_held_word[s][0])) begin
          report_error($sformatf("sector %0d: west share word dropped or changed before its handshake", s));
        end
        share_held[s][0] = shw_out_valid[s] && !shw_out_ready[s];
        share_held_word[s][0] = shw_out_data[s];
        if (share_held[s][1] && (!she_out_valid[s] || she_out_data[s] != share_held_word[s][1])) begin
          report_error($sformatf("sector %0d: east share word dropped or changed before its handshake", s));
        end
        share_held[s][1] = she_out_valid[s] && !she_out_ready[s];
        share_held_word[s][1] = she_out_data[s];
        if (s == 0 && shw_out_valid[s]) begin
          report_error("west row end: share output valid on a disabled side");
        end
        if (s == NUM_SECTORS - 1 && she_out_valid[s]) begin
          report_error("east row end: share output valid on a disabled side");
        end
        if (shw_out_valid[s] && shw_out_ready[s]) check_share_word(s, SOURCE_WEST, shw_out_data[s]);
        if (she_out_valid[s] && she_out_ready[s]) check_share_word(s, SOURCE_EAST, she_out_data[s]);

        // Answers taken, with every answer ready high out of reset
        if (ans_ready[s] != '1) report_error($sformatf("sector %0d: ans_ready %b out of reset", s, ans_ready[s]));
        for (int l = 0; l < NUM_LAYERS; l++) begin
          if (ans_valid[s][l] && ans_ready[s][l]) answer_head[s][l]++;
        end
      end
    end
  end

  // Drive answers once due, and the readies of the later events at random
  always @(posedge clk) begin
    #1;
    for (int s = 0; s < NUM_SECTORS; s++) begin
      bit pressure;
      pressure = started && request_event[s] >= backpressure_from;
      req_ready[s] = pressure ? ($urandom_range(0, 4) != 0) : 1'b1;
      ret_ready[s] = pressure ? ($urandom_range(0, 3) != 0) : 1'b1;
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (answer_head[s][l] < answer_tail[s][l] && answer_due[s][l][answer_head[s][l]] <= cycle + 1) begin
          ans_valid[s][l] = 1'b1;
          ans_tag[s][12 * l +: 12] = 12'(event_tag(answer_head[s][l]));
          ans_error[s][l] = answer_error[answer_head[s][l]][s][l];
        end
        else begin
          ans_valid[s][l] = 1'b0;
          ans_tag[s][12 * l +: 12] = 12'd0;
          ans_error[s][l] = 1'b0;
        end
      end
    end
  end

  // Read the counters and hold them to the expected totals
  task automatic check_counters(int s);
    logic [31:0] value;
    int expected [NUM_COUNTERS];
    string names [NUM_COUNTERS] = '{"CLUSTERS_IN", "CLUSTERS_CUT", "EVENTS_CLOSED", "SHARE_OUT_DROP_W",
                                    "SHARE_OUT_DROP_E", "SHARE_STALE_W", "SHARE_STALE_E", "SHARE_TIMEOUT_W",
                                    "SHARE_TIMEOUT_E", "ANSWERS_UNMATCHED", "EVENTS_TIMED_OUT", "TAG_ERRORS"};
    foreach (expected[c]) expected[c] = 0;
    expected[COUNTER_CLUSTERS_IN] = clusters_sent[s];
    expected[COUNTER_CLUSTERS_CUT] = clusters_cut[s];
    expected[COUNTER_EVENTS_CLOSED] = num_events;
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      axi_read(s, 16'(ADDR_CLUSTERS_IN + 4 * c), value);
      checks++;
      if (value != 32'(expected[c])) begin
        report_error($sformatf("sector %0d: %s = %0d, expected %0d", s, names[c], value, expected[c]));
      end
    end
  endtask

  // Sequence
  initial begin
    int cycles_waited;

    if (!$value$plusargs("events=%d", num_events)) num_events = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (num_events > MAX_EVENTS) num_events = MAX_EVENTS;
    backpressure_from = num_events / 2;
    $display("ROW start: %0d sectors, %0d events, seed %0d, readies random from event %0d", NUM_SECTORS,
             num_events, seed, backpressure_from);

    // Idle inputs
    rst_n = 1'b0;
    aresetn = 1'b0;
    for (int s = 0; s < NUM_SECTORS; s++) begin
      clu_valid[s] = 1'b0;
      clu_et[s] = '0;
      clu_eta[s] = '0;
      clu_phi[s] = '0;
      clu_quality[s] = '0;
      clu_tag[s] = '0;
      clu_last[s] = 1'b0;
      req_ready[s] = 1'b1;
      ret_ready[s] = 1'b1;
      ans_valid[s] = '0;
      ans_tag[s] = '0;
      ans_error[s] = '0;
      s_axi_awaddr[s] = '0;
      s_axi_awvalid[s] = 1'b0;
      s_axi_wdata[s] = '0;
      s_axi_wstrb[s] = '0;
      s_axi_wvalid[s] = 1'b0;
      s_axi_bready[s] = 1'b1;
      s_axi_araddr[s] = '0;
      s_axi_arvalid[s] = 1'b0;
      s_axi_rready[s] = 1'b1;
      clusters_sent[s] = 0;
      clusters_cut[s] = 0;
      request_event[s] = 0;
      request_layer[s] = 0;
      retire_event[s] = 0;
      request_held[s] = 1'b0;
      retire_held[s] = 1'b0;
      share_held[s][0] = 1'b0;
      share_held[s][1] = 1'b0;
      for (int side = 0; side < 2; side++) begin
        link_event[s][side] = 0;
        link_head[s][side] = 0;
        link_tail[s][side] = 0;
      end
      for (int l = 0; l < NUM_LAYERS; l++) begin
        answer_head[s][l] = 0;
        answer_tail[s][l] = 0;
      end
    end

    // Stimulus and model
    choose_configuration();
    choose_events();
    compute_expectations();
    for (int e = 0; e < num_events; e++) begin
      for (int s = 0; s < NUM_SECTORS; s++) begin
        word_offset[e][s] = (e == 0) ? 0 : word_offset[e - 1][s] + own_words[e - 1][s].size();
        if (s > 0) expect_share_words(e, s, SOURCE_WEST);
        if (s < NUM_SECTORS - 1) expect_share_words(e, s, SOURCE_EAST);
      end
    end

    // Both resets
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    started = 1'b1;

    // Configuration through AXI4-Lite, all sectors at once
    $display("ROW cycle %0d: writing registers and tables", cycle);
    busy_sectors = NUM_SECTORS;
    for (int s = 0; s < NUM_SECTORS; s++) begin
      fork
        automatic int sector_index = s;
        begin
          configure_sector(sector_index);
          busy_sectors--;
        end
      join_none
    end
    wait (busy_sectors == 0);
    $display("ROW cycle %0d: configuration done, sending events", cycle);

    // Events
    send_all_events();
    $display("ROW cycle %0d: all events sent, waiting for requests and retires", cycle);

    // Drain
    cycles_waited = 0;
    while (cycles_waited < 3000) begin
      bit done;
      done = 1'b1;
      for (int s = 0; s < NUM_SECTORS; s++) begin
        if (request_event[s] < num_events || retire_event[s] < num_events) done = 1'b0;
      end
      if (done) break;
      @(posedge clk);
      #1;
      cycles_waited++;
    end
    repeat (50) @(posedge clk);
    #1;
    for (int s = 0; s < NUM_SECTORS; s++) begin
      if (request_event[s] != num_events || request_layer[s] != 0) begin
        report_error($sformatf("sector %0d: %0d events requested, expected %0d", s, request_event[s], num_events));
      end
      if (retire_event[s] != num_events) begin
        report_error($sformatf("sector %0d: %0d events retired, expected %0d", s, retire_event[s], num_events));
      end
      for (int side = 0; side < 2; side++) begin
        if (link_head[s][side] != link_tail[s][side]) begin
          report_error($sformatf("sector %0d: %0d %s share words never sent", s,
                                 link_tail[s][side] - link_head[s][side], side == 0 ? "west" : "east"));
        end
      end
    end

    // Counters
    $display("ROW cycle %0d: reading counters", cycle);
    busy_sectors = NUM_SECTORS;
    for (int s = 0; s < NUM_SECTORS; s++) begin
      fork
        automatic int sector_index = s;
        begin
          check_counters(sector_index);
          busy_sectors--;
        end
      join_none
    end
    wait (busy_sectors == 0);

    // Verdict
    $display("ROW %0d requests and %0d retires checked, %0d checks in all", requests_checked, retires_checked, checks);
    $display("ROW largest share latency %0d edges (bound %0d)", share_latency_max, SHARE_LATENCY_BOUND);
    $display("ROW largest request latency %0d edges without backpressure (bound %0d), %0d with random readies",
             request_latency_max, REQUEST_LATENCY_BOUND, request_latency_max_backpressure);
    if (errors == 0 && requests_checked == NUM_SECTORS * NUM_LAYERS * num_events) begin
      $display("PASS row: %0d events in %0d sectors, every request matched the model", num_events, NUM_SECTORS);
    end
    else begin
      $display("FAIL row: %0d mismatches", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL row: watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule

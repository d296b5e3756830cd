// Four-state reset check

`timescale 1ns/1ps

module salina_rb6_x_tb;

  localparam int NUM_LAYERS = 6;
  localparam int REPORT_LIMIT = 20;

  // Clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  // Cluster input
  logic        clu_valid;
  logic        clu_ready;
  logic [11:0] clu_et;
  logic [9:0]  clu_eta;
  logic [11:0] clu_phi;
  logic [5:0]  clu_quality;
  logic [11:0] clu_tag;
  logic        clu_last;

  // Retire
  logic        ret_valid;
  logic        ret_ready;
  logic [11:0] ret_tag;
  logic [2*NUM_LAYERS-1:0] ret_status;

  // Requests and answers
  logic                       req_valid;
  logic                       req_ready;
  logic [11:0]                req_tag;
  logic [2:0]                 req_layer;
  logic [127:0]               req_mask;
  logic [NUM_LAYERS-1:0]      ans_valid;
  logic [NUM_LAYERS-1:0]      ans_ready;
  logic [12*NUM_LAYERS-1:0]   ans_tag;
  logic [NUM_LAYERS-1:0]      ans_error;

  // Share ports
  logic        shw_out_valid;
  logic        shw_out_ready;
  logic [53:0] shw_out_data;
  logic        shw_in_valid;
  logic        shw_in_ready;
  logic [53:0] shw_in_data;
  logic        she_out_valid;
  logic        she_out_ready;
  logic [53:0] she_out_data;
  logic        she_in_valid;
  logic        she_in_ready;
  logic [53:0] she_in_data;

  // AXI4-Lite
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // Test
  logic       test_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Leave the layer count to a netlist, which has no parameters
`ifdef NETLIST
  salina_rb6 dut (
`else
  salina_rb6 #(.NUM_LAYERS(NUM_LAYERS)) dut (
`endif
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .clu_valid     (clu_valid),
    .clu_ready     (clu_ready),
    .clu_et        (clu_et),
    .clu_eta       (clu_eta),
    .clu_phi       (clu_phi),
    .clu_quality   (clu_quality),
    .clu_tag       (clu_tag),
    .clu_last      (clu_last),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_tag       (ret_tag),
    .ret_status    (ret_status),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_tag       (req_tag),
    .req_layer     (req_layer),
    .req_mask      (req_mask),
    .ans_valid     (ans_valid),
    .ans_ready     (ans_ready),
    .ans_tag       (ans_tag),
    .ans_error     (ans_error),
    .shw_out_valid (shw_out_valid),
    .shw_out_ready (shw_out_ready),
    .shw_out_data  (shw_out_data),
    .shw_in_valid  (shw_in_valid),
    .shw_in_ready  (shw_in_ready),
    .shw_in_data   (shw_in_data),
    .she_out_valid (she_out_valid),
    .she_out_ready (she_out_ready),
    .she_out_data  (she_out_data),
    .she_in_valid  (she_in_valid),
    .she_in_ready  (she_in_ready),
    .she_in_data   (she_in_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Generate clk and aclk with coinciding rising edges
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

  // Count clk edges
  int unsigned cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Control outputs
  logic checking;
  int unsigned edges_checked;
  int unsigned samples_checked;
  int unsigned unknown_samples;
  int unsigned data_unknown_samples;

  initial begin
    checking = 1'b0;
    edges_checked = 0;
    samples_checked = 0;
    unknown_samples = 0;
    data_unknown_samples = 0;
  end

  task automatic check_control(input string name, input logic [7:0] value, input int width, input string edge_name);
    logic [7:0] mask;
    mask = (8'h01 << width) - 8'h01;
    samples_checked = samples_checked + 1;
    if ((^(value & mask)) === 1'bx) begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("MISMATCH cycle %0d %s edge: %s = %b, expected 0 or 1 in every bit", cycle, edge_name, name,
                 value & mask);
      end
    end
  endtask

  task automatic check_all_controls(input string edge_name);
    edges_checked = edges_checked + 1;
    check_control("clu_ready", {7'd0, clu_ready}, 1, edge_name);
    check_control("ret_valid", {7'd0, ret_valid}, 1, edge_name);
    check_control("req_valid", {7'd0, req_valid}, 1, edge_name);
    check_control("ans_ready", 8'(ans_ready), NUM_LAYERS, edge_name);
    check_control("shw_out_valid", {7'd0, shw_out_valid}, 1, edge_name);
    check_control("shw_in_ready", {7'd0, shw_in_ready}, 1, edge_name);
    check_control("she_out_valid", {7'd0, she_out_valid}, 1, edge_name);
    check_control("she_in_ready", {7'd0, she_in_ready}, 1, edge_name);
    check_control("s_axi_awready", {7'd0, s_axi_awready}, 1, edge_name);
    check_control("s_axi_wready", {7'd0, s_axi_wready}, 1, edge_name);
    check_control("s_axi_bvalid", {7'd0, s_axi_bvalid}, 1, edge_name);
    check_control("s_axi_arready", {7'd0, s_axi_arready}, 1, edge_name);
    check_control("s_axi_rvalid", {7'd0, s_axi_rvalid}, 1, edge_name);
    check_control("scan_out", scan_out, 8, edge_name);
  endtask

  // Sample controls at both edges of clk, which include every aclk edge
  always @(posedge clk) begin
    if (checking) begin
      check_all_controls("rising");
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      check_all_controls("falling");
    end
  end

  // Count clk edges since rst_n last fell and rose
  int unsigned edges_since_fall;
  int unsigned edges_since_rise;
  int unsigned reset_samples;
  int unsigned reset_violations;

  initial begin
    edges_since_fall = 0;
    edges_since_rise = 1000;
    reset_samples = 0;
    reset_violations = 0;
  end

  always @(negedge rst_n) edges_since_fall = 0;

  always @(posedge rst_n) edges_since_rise = 0;

  always @(posedge clk) begin
    if (edges_since_fall < 1000) begin
      edges_since_fall = edges_since_fall + 1;
    end
    if (edges_since_rise < 1000) begin
      edges_since_rise = edges_since_rise + 1;
    end
  end

  // Hold the clk ports' valid and ready outputs low from the second edge after rst_n falls to the second edge
  // after it rises
  task automatic check_low_in_reset(input string name, input logic [7:0] value);
    reset_samples = reset_samples + 1;
    if (value !== 8'd0) begin
      reset_violations = reset_violations + 1;
      if (reset_violations <= REPORT_LIMIT) begin
        $display("MISMATCH cycle %0d: %s = %b while the clk domain is in reset, expected 0", cycle, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking && edges_since_fall >= 2 && (rst_n === 1'b0 || edges_since_rise < 2)) begin
      check_low_in_reset("clu_ready", {7'd0, clu_ready});
      check_low_in_reset("ret_valid", {7'd0, ret_valid});
      check_low_in_reset("req_valid", {7'd0, req_valid});
      check_low_in_reset("ans_ready", 8'(ans_ready));
      check_low_in_reset("shw_out_valid", {7'd0, shw_out_valid});
      check_low_in_reset("shw_in_ready", {7'd0, shw_in_ready});
      check_low_in_reset("she_out_valid", {7'd0, she_out_valid});
      check_low_in_reset("she_in_ready", {7'd0, she_in_ready});
    end
  end

  // Flag an input that changes in the time step of a rising clock edge.
  // In a zero-delay netlist such a change reaches a register or clock gate before or after the edge depending on
  // the depth of its clock tree, so every stimulus must change between edges.
  realtime last_edge_time;
  realtime last_stimulus_time;
  int unsigned edge_stimulus_changes;

  initial begin
    last_edge_time = -1.0;
    last_stimulus_time = -1.0;
    edge_stimulus_changes = 0;
  end

  task automatic report_edge_stimulus;
    edge_stimulus_changes = edge_stimulus_changes + 1;
    if (edge_stimulus_changes <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: an input changed at a rising clock edge at %0.3f ns", cycle, $realtime);
    end
  endtask

  always @(posedge clk or posedge aclk) begin
    last_edge_time = $realtime;
    if (last_stimulus_time == $realtime) begin
      report_edge_stimulus();
    end
  end

  always @(rst_n or aresetn or test_mode or scan_en or scan_in or clu_valid or clu_et or clu_eta or clu_phi
           or clu_quality or clu_tag or clu_last or ret_ready or req_ready or ans_valid or ans_tag or ans_error
           or shw_out_ready or shw_in_valid or shw_in_data or she_out_ready or she_in_valid or she_in_data
           or s_axi_awaddr or s_axi_awvalid or s_axi_wdata or s_axi_wstrb or s_axi_wvalid or s_axi_bready
           or s_axi_araddr or s_axi_arvalid or s_axi_rready) begin
    last_stimulus_time = $realtime;
    if (last_edge_time == $realtime) begin
      report_edge_stimulus();
    end
  end

  // Count unknown data beside a valid output, for information only
  always @(posedge clk) begin
    if (checking) begin
      if (req_valid === 1'b1 && (^{req_tag, req_layer, req_mask}) === 1'bx) begin
        data_unknown_samples = data_unknown_samples + 1;
      end
      if (ret_valid === 1'b1 && (^{ret_tag, ret_status}) === 1'bx) begin
        data_unknown_samples = data_unknown_samples + 1;
      end
      if (shw_out_valid === 1'b1 && (^shw_out_data) === 1'bx) begin
        data_unknown_samples = data_unknown_samples + 1;
      end
      if (she_out_valid === 1'b1 && (^she_out_data) === 1'bx) begin
        data_unknown_samples = data_unknown_samples + 1;
      end
      if (s_axi_rvalid === 1'b1 && (^{s_axi_rdata, s_axi_rresp}) === 1'bx) begin
        data_unknown_samples = data_unknown_samples + 1;
      end
      if (s_axi_bvalid === 1'b1 && (^s_axi_bresp) === 1'bx) begin
        data_unknown_samples = data_unknown_samples + 1;
      end
    end
  end

  // Count handshakes
  int unsigned clusters_taken;
  int unsigned requests_taken;
  int unsigned retires_taken;
  int unsigned answers_taken;
  int unsigned share_words_out;
  int unsigned axi_responses;

  initial begin
    clusters_taken = 0;
    requests_taken = 0;
    retires_taken = 0;
    answers_taken = 0;
    share_words_out = 0;
    axi_responses = 0;
  end

  always @(posedge clk) begin
    if (clu_valid === 1'b1 && clu_ready === 1'b1) begin
      clusters_taken = clusters_taken + 1;
    end
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      requests_taken = requests_taken + 1;
    end
    if (ret_valid === 1'b1 && ret_ready === 1'b1) begin
      retires_taken = retires_taken + 1;
    end
    if (shw_out_valid === 1'b1 && shw_out_ready === 1'b1) begin
      share_words_out = share_words_out + 1;
    end
    if (she_out_valid === 1'b1 && she_out_ready === 1'b1) begin
      share_words_out = share_words_out + 1;
    end
  end

  always @(posedge aclk) begin
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      axi_responses = axi_responses + 1;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      axi_responses = axi_responses + 1;
    end
  end

  // Answer every request on its layer's port
  logic [NUM_LAYERS-1:0] answer_pending;
  logic [11:0]           answer_tag [NUM_LAYERS];

  genvar layer;
  generate
    for (layer = 0; layer < NUM_LAYERS; layer = layer + 1) begin : g_answer
      initial begin
        answer_pending[layer] = 1'b0;
        answer_tag[layer] = 12'd0;
      end

      always @(posedge clk) begin
        if (ans_valid[layer] === 1'b1 && ans_ready[layer] === 1'b1) begin
          answers_taken = answers_taken + 1;
        end
        if (req_valid === 1'b1 && req_ready === 1'b1 && req_layer === layer) begin
          answer_pending[layer] <= 1'b1;
          answer_tag[layer] <= req_tag;
        end
        else if (ans_valid[layer] === 1'b1 && ans_ready[layer] === 1'b1) begin
          answer_pending[layer] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        #1;
        ans_valid[layer] = answer_pending[layer];
        ans_tag[12*layer +: 12] = answer_tag[layer];
        ans_error[layer] = answer_tag[layer][0];
      end
    end
  endgenerate

  // Toggle output readies in a fixed pattern once traffic starts.
  // They stay low until then, so that a valid register without reset cannot be cleared by a handshake.
  logic [15:0] ready_pattern;
  logic traffic;

  initial begin
    ready_pattern = 16'hb5e3;
    traffic = 1'b0;
  end

  always @(posedge clk) begin
    #1;
    ready_pattern = {ready_pattern[14:0],
                     ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
    req_ready = traffic & (ready_pattern[0] | ready_pattern[3]);
    ret_ready = traffic & (ready_pattern[1] | ready_pattern[5]);
    shw_out_ready = traffic & (ready_pattern[2] | ready_pattern[7]);
    she_out_ready = traffic & (ready_pattern[4] | ready_pattern[9]);
  end

  // Report a handshake that never completes
  int unsigned stalls;
  int unsigned aclk_resets;

  initial begin
    stalls = 0;
    aclk_resets = 0;
  end

  // Count aresetn assertions, which cancel AXI transfers in flight
  always @(negedge aresetn) aclk_resets = aclk_resets + 1;

  task automatic report_stall(input string what);
    stalls = stalls + 1;
    if (stalls <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s did not complete", cycle, what);
    end
  endtask

  // AXI4-Lite master

  // Start a transfer only while aresetn is high, as AXI4 asks of a master.
  // The slave takes aresetn through two aclk edges, so a transfer started in between would be taken and then
  // dropped without a response.
  task automatic wait_aclk_reset_release;
    while (aresetn !== 1'b1) begin
      @(posedge aclk);
      #1;
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    int unsigned wait_cycles;
    int unsigned resets_at_start;
    wait_aclk_reset_release();
    resets_at_start = aclk_resets;
    address_done = 1'b0;
    data_done = 1'b0;
    wait_cycles = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done) && wait_cycles < 200) begin
      @(posedge aclk);
      if (s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      wait_cycles = wait_cycles + 1;
      #1;
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    if (!(address_done && data_done) && aclk_resets == resets_at_start) begin
      report_stall($sformatf("AXI write to 0x%04h in 200 aclk cycles", address));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_cycles = 0;
    @(posedge aclk);
    while (s_axi_bvalid !== 1'b1 && wait_cycles < 200) begin
      @(posedge aclk);
      wait_cycles = wait_cycles + 1;
    end
    if (s_axi_bvalid !== 1'b1 && aclk_resets == resets_at_start) begin
      report_stall($sformatf("write response for 0x%04h in 200 aclk cycles", address));
    end
    #1;
  endtask

  task automatic axi_read(input logic [15:0] address);
    int unsigned wait_cycles;
    int unsigned resets_at_start;
    wait_aclk_reset_release();
    resets_at_start = aclk_resets;
    wait_cycles = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(posedge aclk);
    while (s_axi_arready !== 1'b1 && wait_cycles < 200) begin
      @(posedge aclk);
      wait_cycles = wait_cycles + 1;
    end
    if (s_axi_arready !== 1'b1 && aclk_resets == resets_at_start) begin
      report_stall($sformatf("AXI read of 0x%04h in 200 aclk cycles", address));
    end
    #1;
    s_axi_arvalid = 1'b0;
    wait_cycles = 0;
    @(posedge aclk);
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 200) begin
      @(posedge aclk);
      wait_cycles = wait_cycles + 1;
    end
    if (s_axi_rvalid !== 1'b1 && aclk_resets == resets_at_start) begin
      report_stall($sformatf("read response for 0x%04h in 200 aclk cycles", address));
    end
    #1;
  endtask

  // Cluster input
  task automatic send_cluster(input logic [11:0] et, input logic [9:0] eta, input logic [11:0] phi,
                              input logic [5:0] quality, input logic [11:0] tag, input logic last);
    int unsigned wait_cycles;
    wait_cycles = 0;
    clu_et = et;
    clu_eta = eta;
    clu_phi = phi;
    clu_quality = quality;
    clu_tag = tag;
    clu_last = last;
    clu_valid = 1'b1;
    @(posedge clk);
    while (clu_ready !== 1'b1 && wait_cycles < 400) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (clu_ready !== 1'b1) begin
      report_stall("cluster input in 400 clk cycles");
    end
    #1;
    clu_valid = 1'b0;
  endtask

  // Share inputs from the two modelled neighbours
  task automatic send_west(input logic [53:0] word);
    int unsigned wait_cycles;
    wait_cycles = 0;
    shw_in_data = word;
    shw_in_valid = 1'b1;
    @(posedge clk);
    while (shw_in_ready !== 1'b1 && wait_cycles < 400) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (shw_in_ready !== 1'b1) begin
      report_stall("west share input in 400 clk cycles");
    end
    #1;
    shw_in_valid = 1'b0;
  endtask

  task automatic send_east(input logic [53:0] word);
    int unsigned wait_cycles;
    wait_cycles = 0;
    she_in_data = word;
    she_in_valid = 1'b1;
    @(posedge clk);
    while (she_in_ready !== 1'b1 && wait_cycles < 400) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (she_in_ready !== 1'b1) begin
      report_stall("east share input in 400 clk cycles");
    end
    #1;
    she_in_valid = 1'b0;
  endtask

  function automatic logic [53:0] share_word(input logic [11:0] et, input logic [9:0] eta, input logic [11:0] phi,
                                             input logic [5:0] quality, input logic [11:0] tag, input logic last,
                                             input logic end_word);
    share_word = {end_word, last, tag, quality, phi, eta, et};
  endfunction

  // Send one event on all three inputs
  logic [11:0] next_tag;
  int unsigned events_sent;

  initial begin
    next_tag = 12'd4093;
    events_sent = 0;
  end

  task automatic send_event(input int unsigned own_count, input int unsigned west_count,
                            input int unsigned east_count);
    logic [11:0] tag;
    tag = next_tag;
    next_tag = next_tag + 12'd1;
    events_sent = events_sent + 1;
    fork
      begin
        int unsigned index;
        if (own_count == 0) begin
          send_cluster(12'd0, 10'd0, 12'd0, 6'd0, tag, 1'b1);
        end
        for (index = 0; index < own_count; index = index + 1) begin
          send_cluster(12'd8 + 12'(index * 13 % 200), 10'(index * 7 % 64), 12'(index * 977 % 4096),
                       6'(10 + index), tag, index == own_count - 1);
        end
      end
      begin
        int unsigned index;
        for (index = 0; index < west_count; index = index + 1) begin
          send_west(share_word(12'd20 + 12'(index * 11), 10'(index * 5), 12'd3900 + 12'(index * 17), 6'd20, tag,
                               1'b0, 1'b0));
        end
        send_west(share_word(12'd0, 10'd0, 12'd0, 6'd0, tag, 1'b1, 1'b1));
      end
      begin
        int unsigned index;
        for (index = 0; index < east_count; index = index + 1) begin
          send_east(share_word(12'd30 + 12'(index * 9), 10'(index * 3), 12'd40 + 12'(index * 23), 6'd30, tag,
                               1'b0, 1'b0));
        end
        send_east(share_word(12'd0, 10'd0, 12'd0, 6'd0, tag, 1'b1, 1'b1));
      end
    join
  endtask

  // Configure registers
  task automatic configure_registers;
    int unsigned layer_index;
    axi_write(16'h0004, 32'h0000_0003);
    axi_write(16'h0008, 32'h0004_0004);
    axi_write(16'h000c, 32'h0200_0200);
    axi_write(16'h0010, 32'd20);
    axi_write(16'h0014, 32'd200);
    for (layer_index = 0; layer_index < NUM_LAYERS; layer_index = layer_index + 1) begin
      axi_write(16'h0020 + 16'(4 * layer_index), {8'd0, 8'd3 + 8'(layer_index), 8'd8, 8'd24 + 8'(4 * layer_index)});
    end
  endtask

  // Write the table words that the traffic reads
  task automatic configure_tables;
    int unsigned index;
    int unsigned layer_index;
    logic [63:0] word;
    for (index = 0; index < 16; index = index + 1) begin
      axi_write(16'h1000 + 16'(4 * index), 32'd4000 - 32'(index * 200));
      axi_write(16'h1400 + 16'(4 * index), 32'(16'(4 * index) - 16'd32));
    end
    for (layer_index = 0; layer_index < NUM_LAYERS; layer_index = layer_index + 1) begin
      for (index = 112; index < 144; index = index + 1) begin
        word[3:0] = 4'(index % 16);
        word[6:4] = 3'(index / 32);
        word[7] = 1'b0;
        word[19:8] = 12'((index % 16) * 256 + layer_index * 8);
        word[31:20] = 12'((index % 16) * 256 + 255);
        word[43:32] = 12'((index / 32) * 512);
        word[55:44] = 12'((index / 32) * 512 + 511);
        word[63:56] = 8'(layer_index);
        axi_write(16'h2000 + 16'(16'h0800 * layer_index) + 16'(8 * index), word[31:0]);
        axi_write(16'h2004 + 16'(16'h0800 * layer_index) + 16'(8 * index), word[63:32]);
      end
    end
  endtask

  // Run traffic for a number of events
  task automatic run_events(input int unsigned count);
    int unsigned index;
    for (index = 0; index < count; index = index + 1) begin
      send_event((index * 7 + 3) % 24, index % 3, (index + 1) % 4);
    end
  endtask

  // Let the events sent so far close before LAYER_DISABLE changes, since each event takes the value at its close
  task automatic wait_for_closes;
    repeat (80) @(posedge clk);
    #1;
  endtask

  // Read back counters and status
  task automatic read_registers;
    axi_read(16'h0000);
    axi_read(16'h0018);
    axi_read(16'h001c);
    axi_read(16'h0040);
    axi_read(16'h0048);
    axi_read(16'h1004);
    axi_read(16'h2000 + 16'd8 * 16'd120);
    axi_read(16'h7ffc);
  endtask

  // Hold one reset for a number of its clock's edges
  task automatic pulse_clk_reset(input int unsigned length);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #2;
    rst_n = 1'b1;
  endtask

  task automatic pulse_aclk_reset(input int unsigned length);
    @(posedge aclk);
    #2;
    aresetn = 1'b0;
    repeat (length) @(posedge aclk);
    #2;
    aresetn = 1'b1;
  endtask

  // Report the counts and the verdict
  string stop_reason;

  initial stop_reason = "";

  task automatic report_results;
    $display("SUMMARY %0d edges checked, %0d control samples, %0d unknown", edges_checked, samples_checked,
             unknown_samples);
    $display("SUMMARY handshakes: %0d clusters, %0d share words out, %0d requests, %0d answers, %0d retires",
             clusters_taken, share_words_out, requests_taken, answers_taken, retires_taken);
    $display("SUMMARY %0d events sent, %0d AXI responses", events_sent, axi_responses);
    $display("SUMMARY %0d samples of unknown data beside a valid output (not a failure)", data_unknown_samples);
    $display("SUMMARY %0d samples of valid and ready outputs in clk reset, %0d not low", reset_samples,
             reset_violations);
    $display("SUMMARY %0d handshakes did not complete", stalls);
    $display("SUMMARY %0d input changes at a rising clock edge", edge_stimulus_changes);
    if (stop_reason != "") begin
      $display("FAIL %s", stop_reason);
    end
    else if (unknown_samples == 0 && reset_violations == 0 && stalls == 0 && edge_stimulus_changes == 0
             && edges_checked > 0 && reset_samples > 0) begin
      $display("PASS no control output was X or Z at %0d edges", edges_checked);
    end
    else begin
      $display("FAIL %0d control samples were X or Z, %0d outputs not low in reset, %0d handshakes did not complete,",
               unknown_samples, reset_violations, stalls, " %0d input changes at a rising clock edge",
               edge_stimulus_changes);
    end
  endtask

  // End the run at the report limit, since a netlist full of unknowns simulates several times slower than a
  // clean one
  int unsigned mismatches;

  assign mismatches = unknown_samples + reset_violations + stalls + edge_stimulus_changes;

  always @(posedge clk) begin
    if (stop_reason == "" && mismatches >= REPORT_LIMIT) begin
      stop_reason = $sformatf("stopped at cycle %0d after %0d mismatches", cycle, mismatches);
      report_results();
      $finish;
    end
  end

  // End a stalled run at 60 us, over twice the length of a clean run
  initial begin
    #60000;
    stop_reason = $sformatf("watchdog expired at cycle %0d", cycle);
    report_results();
    $finish;
  end

  // Sequence
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    clu_valid = 1'b0;
    clu_et = 12'd0;
    clu_eta = 10'd0;
    clu_phi = 12'd0;
    clu_quality = 6'd0;
    clu_tag = 12'd0;
    clu_last = 1'b0;
    ret_ready = 1'b0;
    req_ready = 1'b0;
    ans_valid = '0;
    ans_tag = '0;
    ans_error = '0;
    shw_out_ready = 1'b0;
    shw_in_valid = 1'b0;
    shw_in_data = 54'd0;
    she_out_ready = 1'b0;
    she_in_valid = 1'b0;
    she_in_data = 54'd0;
    s_axi_awaddr = 16'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 16'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    $display("PHASE both resets held from time 0, inputs defined");
    repeat (10) @(posedge clk);
    #1;
    checking = 1'b1;
    $display("PHASE checking controls from cycle %0d, resets still held", cycle);
    repeat (4) @(posedge clk);
    #2;
    aresetn = 1'b1;
    rst_n = 1'b1;
    $display("PHASE both resets released at cycle %0d", cycle);
    repeat (8) @(posedge clk);
    traffic = 1'b1;
    #1;

    $display("PHASE configuration and table words");
    configure_registers();
    configure_tables();
    read_registers();
    $display("PHASE traffic, %0d AXI responses so far", axi_responses);
    run_events(6);

    $display("PHASE rst_n alone for 8 cycles in mid-traffic at cycle %0d", cycle);
    fork
      run_events(4);
      begin
        repeat (30) @(posedge clk);
        pulse_clk_reset(8);
      end
    join
    read_registers();

    $display("PHASE aresetn alone for 4 aclk cycles in mid-traffic at cycle %0d", cycle);
    fork
      run_events(4);
      begin
        repeat (20) @(posedge clk);
        pulse_aclk_reset(4);
      end
      begin
        repeat (14) @(posedge clk);
        #1;
        read_registers();
      end
    join
    configure_registers();

    $display("PHASE both resets at their minimum lengths at cycle %0d", cycle);
    fork
      run_events(3);
      begin
        repeat (25) @(posedge clk);
        fork
          pulse_clk_reset(8);
          pulse_aclk_reset(4);
        join
      end
    join
    configure_registers();
    run_events(4);
    read_registers();

    $display("PHASE LAYER_DISABLE with only the southmost pair enabled, then every layer disabled, at cycle %0d", cycle);
    axi_write(16'h001c, 32'((1 << (NUM_LAYERS - 2)) - 1));
    run_events(3);
    wait_for_closes();
    axi_write(16'h001c, 32'((1 << NUM_LAYERS) - 1));
    run_events(2);
    wait_for_closes();
    axi_write(16'h001c, 32'd0);
    run_events(2);
    read_registers();
    repeat (300) @(posedge clk);

    report_results();
    $finish;
  end

endmodule

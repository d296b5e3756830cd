// Salina-RB top-level testbench

`timescale 1ns / 1ps

module salina_rb_tb;
  import rb_model_pkg::*;
  import rb_bench_pkg::*;

  // Run settings
  string test_name;
  real period_ns;
  int seed;
  int watchdog_cycles;

  // Clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  int cycle;

  // Cluster input
  logic clu_valid;
  wire clu_ready;
  logic [11:0] clu_et;
  logic [9:0] clu_eta;
  logic [11:0] clu_phi;
  logic [5:0] clu_quality;
  logic [11:0] clu_tag;
  logic clu_last;

  // Retire
  wire ret_valid;
  logic ret_ready;
  wire [11:0] ret_tag;
  wire [2*NUM_LAYERS-1:0] ret_status;

  // Requests and answers
  wire req_valid;
  logic req_ready;
  wire [11:0] req_tag;
  wire [2:0] req_layer;
  wire [MASK_WIDTH-1:0] req_mask;
  logic [NUM_LAYERS-1:0] ans_valid;
  wire [NUM_LAYERS-1:0] ans_ready;
  logic [12*NUM_LAYERS-1:0] ans_tag;
  logic [NUM_LAYERS-1:0] ans_error;

  // Share ports
  wire shw_out_valid;
  wire [SHARE_WIDTH-1:0] shw_out_data;
  wire shw_in_ready;
  wire she_out_valid;
  wire [SHARE_WIDTH-1:0] she_out_data;
  wire she_in_ready;

  // AXI4-Lite
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  // Test
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  salina_rb dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(design_rst_n),
    .aresetn(design_aresetn),
    .clu_valid(design_clu_valid),
    .clu_ready(clu_ready),
    .clu_et(design_clu_et),
    .clu_eta(design_clu_eta),
    .clu_phi(design_clu_phi),
    .clu_quality(design_clu_quality),
    .clu_tag(design_clu_tag),
    .clu_last(design_clu_last),
    .ret_valid(ret_valid),
    .ret_ready(design_ret_ready),
    .ret_tag(ret_tag),
    .ret_status(ret_status),
    .req_valid(req_valid),
    .req_ready(design_req_ready),
    .req_tag(req_tag),
    .req_layer(req_layer),
    .req_mask(req_mask),
    .ans_valid(design_ans_valid),
    .ans_ready(ans_ready),
    .ans_tag(design_ans_tag),
    .ans_error(design_ans_error),
    .shw_out_valid(shw_out_valid),
    .shw_out_ready(design_shw_out_ready),
    .shw_out_data(shw_out_data),
    .shw_in_valid(design_shw_in_valid),
    .shw_in_ready(shw_in_ready),
    .shw_in_data(design_shw_in_data),
    .she_out_valid(she_out_valid),
    .she_out_ready(design_she_out_ready),
    .she_out_data(she_out_data),
    .she_in_valid(design_she_in_valid),
    .she_in_ready(she_in_ready),
    .she_in_data(design_she_in_data),
    .s_axi_awaddr(design_s_axi_awaddr),
    .s_axi_awvalid(design_s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(design_s_axi_wdata),
    .s_axi_wstrb(design_s_axi_wstrb),
    .s_axi_wvalid(design_s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(design_s_axi_bready),
    .s_axi_araddr(design_s_axi_araddr),
    .s_axi_arvalid(design_s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(design_s_axi_rready),
    .test_mode(design_test_mode),
    .scan_en(design_scan_en),
    .scan_in(design_scan_in),
    .scan_out(scan_out)
  );

  // Inputs as the design sees them
  logic design_rst_n;
  logic design_aresetn;
  logic design_clu_valid;
  logic [11:0] design_clu_et;
  logic [9:0] design_clu_eta;
  logic [11:0] design_clu_phi;
  logic [5:0] design_clu_quality;
  logic [11:0] design_clu_tag;
  logic design_clu_last;
  logic design_ret_ready;
  logic design_req_ready;
  logic [NUM_LAYERS-1:0] design_ans_valid;
  logic [12*NUM_LAYERS-1:0] design_ans_tag;
  logic [NUM_LAYERS-1:0] design_ans_error;
  logic [15:0] design_s_axi_awaddr;
  logic design_s_axi_awvalid;
  logic [31:0] design_s_axi_wdata;
  logic [3:0] design_s_axi_wstrb;
  logic design_s_axi_wvalid;
  logic design_s_axi_bready;
  logic [15:0] design_s_axi_araddr;
  logic design_s_axi_arvalid;
  logic design_s_axi_rready;
  logic design_test_mode;
  logic design_scan_en;
  logic [7:0] design_scan_in;
  logic design_shw_out_ready;
  logic design_she_out_ready;
  logic design_shw_in_valid;
  logic design_she_in_valid;
  logic [SHARE_WIDTH-1:0] design_shw_in_data;
  logic [SHARE_WIDTH-1:0] design_she_in_data;

  // Copy every input to the design a quarter period after the falling edge, from module code. Inputs written by
  // the bench's class methods do not always wake the design's combinational logic in Verilator, so the design
  // never reads them directly.
  initial begin
    design_rst_n = 1'b1;
    design_aresetn = 1'b1;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    design_rst_n = rst_n;
    design_aresetn = aresetn;
    design_clu_valid = clu_valid;
    design_clu_et = clu_et;
    design_clu_eta = clu_eta;
    design_clu_phi = clu_phi;
    design_clu_quality = clu_quality;
    design_clu_tag = clu_tag;
    design_clu_last = clu_last;
    design_ret_ready = ret_ready;
    design_req_ready = req_ready;
    design_ans_valid = ans_valid;
    design_ans_tag = ans_tag;
    design_ans_error = ans_error;
    design_s_axi_awaddr = s_axi_awaddr;
    design_s_axi_awvalid = s_axi_awvalid;
    design_s_axi_wdata = s_axi_wdata;
    design_s_axi_wstrb = s_axi_wstrb;
    design_s_axi_wvalid = s_axi_wvalid;
    design_s_axi_bready = s_axi_bready;
    design_s_axi_araddr = s_axi_araddr;
    design_s_axi_arvalid = s_axi_arvalid;
    design_s_axi_rready = s_axi_rready;
    design_test_mode = test_mode;
    design_scan_en = scan_en;
    design_scan_in = scan_in;
    design_shw_out_ready = share_out_ready[SIDE_WEST];
    design_she_out_ready = share_out_ready[SIDE_EAST];
    design_shw_in_valid = share_in_valid[SIDE_WEST];
    design_she_in_valid = share_in_valid[SIDE_EAST];
    design_shw_in_data = share_in_data[SIDE_WEST];
    design_she_in_data = share_in_data[SIDE_EAST];
  end

  // Share ports by side
  logic share_out_ready[2];
  logic share_in_valid[2];
  logic [SHARE_WIDTH-1:0] share_in_data[2];


  // ------------------------------------------------------------------------------------------------
  // Clocks

  // Toggle aclk on every rising edge of clk, so aclk rises on the odd edges
  initial begin
    string text;
    clk = 1'b0;
    aclk = 1'b0;
    period_ns = 7.142;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ------------------------------------------------------------------------------------------------
  // Reporting

  int errors;
  int reported;
  bit finished;

  // ------------------------------------------------------------------------------------------------
  // Model of the register file and the tables

  logic [31:0] control_value;
  logic [31:0] cuts_value;
  logic [31:0] window_value;
  logic [31:0] share_timeout_value;
  logic [31:0] answer_timeout_value;
  logic [31:0] layer_value[NUM_LAYERS];
  logic [31:0] geometry_stage;
  rb_tables tables_model;
  rb_tables tables_snapshot;
  bit tables_changed;
  bit geometry_loaded[NUM_LAYERS][TABLE_WORDS];

  // ------------------------------------------------------------------------------------------------
  // Counter model: every count has a lowest and a highest accepted value

  int count_low[NUM_COUNTERS];
  int count_high[NUM_COUNTERS];

  // ------------------------------------------------------------------------------------------------
  // Reset bookkeeping, in cycles of clk counted at the falling edge after each rising edge

  int clk_reset_fall;
  int clk_reset_rise;
  int aclk_reset_fall;
  int aclk_reset_rise;
  int clk_reset_request;
  int clk_reset_count;
  int aclk_reset_request;
  int aclk_reset_count;
  int aclk_reset_generation;
  bit clk_flush_pending;

  // ------------------------------------------------------------------------------------------------
  // Stimulus and expectation queues

  own_send own_queue[$];
  own_send own_current;
  share_send share_queue[2][$];
  share_send share_current[2];
  share_send share_received[2][$];
  share_expect share_expected[2][$];
  answer_send answer_queue[NUM_LAYERS][$];
  answer_send answer_current[NUM_LAYERS];
  bench_event request_queue[$];
  bench_event scoreboard[$];
  bench_event all_events[$];

  int tag_next;
  int expected_open_tag;
  bit neighbour_active[2];

  // Ready policies: percentage of cycles with ready high, and forced low
  int req_ready_percent;
  bit req_ready_low;
  int ret_ready_percent;
  bit ret_ready_low;
  int share_ready_percent[2];
  bit share_ready_low[2];
  int answer_delay_low;
  int answer_delay_high;
  int answer_error_percent;
  bit answers_enabled;

  // Answer plans by tag: 0 prompt, 1 withheld, 2 after the last request, 3 on the request edge, 4 repeated,
  // 5 prompt with an answer for the last layer before its request
  int plan_mode[int][NUM_LAYERS];
  int plan_delay[int][NUM_LAYERS];
  bit plan_error[int][NUM_LAYERS];

  // Timing checks and figures
  bit timing_checks;
  bit check_clu_ready;
  bit measuring;
  int measured_first_edge;
  real busy_start_ns;
  real busy_end_ns;
  int measured_sum;
  int measured_events;
  int share_latency_max;
  int request_latency_max;
  int request_latency_bound;
  int last_share_stall;
  bench_event previous_event;
  bench_event previous_previous_event;

  // Handshakes decided at the falling edge for the next rising edge
  bit hs_clu;
  bit hs_req;
  bit hs_ret;
  bit hs_out[2];
  bit hs_in[2];
  bit hs_ans[NUM_LAYERS];
  logic [11:0] cap_req_tag;
  logic [2:0] cap_req_layer;
  mask_t cap_req_mask;
  logic [11:0] cap_ret_tag;
  logic [2*NUM_LAYERS-1:0] cap_ret_status;
  share_word_t cap_out[2];

  // Output state seen at the previous falling edge
  bit previous_req_valid;
  logic [11:0] previous_req_tag;
  logic [2:0] previous_req_layer;
  mask_t previous_req_mask;
  bit previous_ret_valid;
  logic [11:0] previous_ret_tag;
  logic [2*NUM_LAYERS-1:0] previous_ret_status;
  bit out_held[2];
  share_word_t out_held_word[2];
  int out_held_since[2];
  int side_disabled_at[2];
  int side_enabled_at[2];

  typedef int int_queue_t[$];

  // ------------------------------------------------------------------------------------------------
  // Register changes with the window of edges in which they take effect

  typedef struct {
    int start;
    int finish;
    int address;
    logic [31:0] value;
  } change_t;

  change_t changes[$];

  // Values that each lane's copy of its constants may hold
  logic [31:0] lane_copy[NUM_LAYERS][$];

  // ------------------------------------------------------------------------------------------------
  // Share words sent by the bench as a neighbour

  share_send share_unsettled[2][$];

  // ------------------------------------------------------------------------------------------------
  // Requests

  int last_request_edge;
  int requests_checked;
  int requests_with_bits;
  int events_closed_total;

  // ------------------------------------------------------------------------------------------------
  // Output checks at each falling edge

  bit request_continues;

  // ------------------------------------------------------------------------------------------------
  // One step at each falling edge of clk

  bit engine_running;
  bit outputs_unknown;

  // ------------------------------------------------------------------------------------------------
  // AXI4-Lite master: every step happens at the falling edge of clk before a rising edge of aclk

  bit axi_write_busy;
  bit axi_read_busy;
  int bready_percent;
  int rready_percent;
  int axi_response_limit;
  int axi_response_worst;
  int axi_table_response_worst;
  int axi_last_complete_edge;
  int axi_last_response_edge;
  int table_busy_start[2];
  int table_busy_end[2];

  int axi_read_complete_edge;

  // Write and read channels each run in one process, so the protocol code is built once
  axi_request write_requests[$];
  axi_request read_requests[$];

  // ------------------------------------------------------------------------------------------------
  // Table contents and configuration

  int window_west;
  int window_east;

  // ------------------------------------------------------------------------------------------------
  // Clusters and events

  typedef struct {
    int own_clusters;
    int length;
    int neighbour_clusters[2];
    int forwarded[2];
    int end_offset[2];
    bit end_only[2];
    bit skip[2];
    int gap;
    int tag;
    int edge_percent;
    int phi_low;
    int phi_high;
    bit measured;
  } event_plan_t;

  // ------------------------------------------------------------------------------------------------
  // Bench steps, as static methods so that each is built once and not copied into every caller

  class bench;

    static function automatic bit out_valid(int side);
      return (side == SIDE_WEST) ? shw_out_valid : she_out_valid;
    endfunction

    static function automatic share_word_t out_data(int side);
      return (side == SIDE_WEST) ? shw_out_data : she_out_data;
    endfunction

    static function automatic bit in_ready(int side);
      return (side == SIDE_WEST) ? shw_in_ready : she_in_ready;
    endfunction

    static function automatic void mismatch(string what);
      errors++;
      if (reported < 200) $display("MISMATCH cycle %0d: %s", cycle, what);
      if (reported == 200) $display("MISMATCH further mismatches are counted without printing");
      reported++;
    endfunction

    static function automatic string mask_text(mask_t mask);
      return $sformatf("%032h", mask);
    endfunction

    static function automatic void reset_register_model();
      control_value = 32'h0;
      cuts_value = CUTS_RESET;
      window_value = 32'h0;
      share_timeout_value = SHARE_TIMEOUT_RESET;
      answer_timeout_value = ANSWER_TIMEOUT_RESET;
      for (int l = 0; l < NUM_LAYERS; l++) layer_value[l] = 32'h0;
    endfunction

    static function automatic logic [31:0] register_model_value(int address);
      case (address)
        ADDR_ID: return ID_VALUE;
        ADDR_CONTROL: return control_value;
        ADDR_CUTS: return cuts_value;
        ADDR_SHARE_WINDOW: return window_value;
        ADDR_SHARE_TIMEOUT: return share_timeout_value;
        ADDR_ANSWER_TIMEOUT: return answer_timeout_value;
        default: begin
          if (is_layer_register(address)) return layer_value[(address - ADDR_LAYER) >> 2];
          return 32'h0;
        end
      endcase
    endfunction

    static function automatic void set_register_model(int address, logic [31:0] value);
      case (address)
        ADDR_CONTROL: control_value = value;
        ADDR_CUTS: cuts_value = value;
        ADDR_SHARE_WINDOW: window_value = value;
        ADDR_SHARE_TIMEOUT: share_timeout_value = value;
        ADDR_ANSWER_TIMEOUT: answer_timeout_value = value;
        default: if (is_layer_register(address)) layer_value[(address - ADDR_LAYER) >> 2] = value;
      endcase
    endfunction

    static function automatic cuts_t current_cuts();
      cuts_t c;
      c.et_min = int'(cuts_value[11:0]);
      c.quality_min = int'(cuts_value[21:16]);
      c.west_window = int'(window_value[10:0]);
      c.east_window = int'(window_value[26:16]);
      return c;
    endfunction

    static function automatic bit side_on(int side);
      return control_value[side];
    endfunction

    static function automatic int share_timeout();
      return int'(share_timeout_value[5:0]);
    endfunction

    static function automatic int answer_timeout();
      return int'(answer_timeout_value[15:0]);
    endfunction

    static function automatic rb_tables current_tables();
      if (tables_changed || tables_snapshot == null) begin
        tables_snapshot = tables_model.copy();
        tables_changed = 1'b0;
      end
      return tables_snapshot;
    endfunction

    static function automatic event_variant current_variant(string label);
      event_variant v = new();
      v.cuts = current_cuts();
      for (int s = 0; s < 2; s++) v.side_enabled[s] = side_on(s);
      v.tables = current_tables();
      v.label = label;
      v.alive = 1'b1;
      return v;
    endfunction

    static function automatic event_variant copy_variant(event_variant original, string label);
      event_variant v = new();
      v.cuts = original.cuts;
      v.side_enabled = original.side_enabled;
      v.tables = original.tables;
      v.label = label;
      v.alive = 1'b1;
      return v;
    endfunction

    static function automatic void count(int index, int amount = 1);
      count_low[index] += amount;
      count_high[index] += amount;
    endfunction

    static function automatic void count_maybe(int index, int amount = 1);
      count_high[index] += amount;
    endfunction

    static function automatic void clear_counter_model();
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
    endfunction

    static function automatic string counter_name(int index);
      case (index)
        COUNTER_CLUSTERS_IN: return "CLUSTERS_IN";
        COUNTER_CLUSTERS_CUT: return "CLUSTERS_CUT";
        COUNTER_EVENTS_CLOSED: return "EVENTS_CLOSED";
        COUNTER_SHARE_OUT_DROP_W: return "SHARE_OUT_DROP_W";
        COUNTER_SHARE_OUT_DROP_E: return "SHARE_OUT_DROP_E";
        COUNTER_SHARE_STALE_W: return "SHARE_STALE_W";
        COUNTER_SHARE_STALE_E: return "SHARE_STALE_E";
        COUNTER_SHARE_TIMEOUT_W: return "SHARE_TIMEOUT_W";
        COUNTER_SHARE_TIMEOUT_E: return "SHARE_TIMEOUT_E";
        COUNTER_ANSWERS_UNMATCHED: return "ANSWERS_UNMATCHED";
        COUNTER_EVENTS_TIMED_OUT: return "EVENTS_TIMED_OUT";
        default: return "TAG_ERRORS";
      endcase
    endfunction

    // Valid and ready outputs of clk ports must be low from the second edge after the fall to the second after the rise
    static function automatic bit clk_outputs_held_low();
      if (clk_reset_fall < 0) return 1'b0;
      if (cycle < clk_reset_fall + 2) return 1'b0;
      if (clk_reset_rise >= clk_reset_fall && cycle > clk_reset_rise + 1) return 1'b0;
      return 1'b1;
    endfunction

    // The first edges of a run that starts in reset. The synchronizer's own stages start from random values in a
    // gate-level run, so the internal reset can take one edge more than after a fall from a running state.
    static function automatic bit before_first_reset();
      return clk_reset_fall == 0 && cycle < 4;
    endfunction

    // Inside a reset of the clk domain or close to one
    static function automatic bit near_clk_reset(int margin);
      if (clk_reset_fall < 0) return 1'b0;
      if (cycle < clk_reset_fall) return 1'b0;
      if (clk_reset_rise >= clk_reset_fall && cycle > clk_reset_rise + margin) return 1'b0;
      return 1'b1;
    endfunction

    // Second rising edge of aclk after a clk cycle count
    static function automatic int second_aclk_edge_after(int count);
      int first = (count % 2 == 1) ? count + 2 : count + 1;
      return first + 2;
    endfunction

    static function automatic bit aclk_outputs_held_low();
      int last_aclk_edge = (cycle % 2 == 1) ? cycle : cycle - 1;
      if (aclk_reset_fall < 0) return 1'b0;
      if (last_aclk_edge < second_aclk_edge_after(aclk_reset_fall)) return 1'b0;
      if (aclk_reset_rise >= aclk_reset_fall && last_aclk_edge >= second_aclk_edge_after(aclk_reset_rise)) return 1'b0;
      return 1'b1;
    endfunction

    static function automatic bit aclk_in_reset_window(int margin);
      if (aclk_reset_fall < 0) return 1'b0;
      if (cycle < aclk_reset_fall) return 1'b0;
      if (aclk_reset_rise >= aclk_reset_fall && cycle > aclk_reset_rise + margin) return 1'b0;
      return 1'b1;
    endfunction

    static function automatic void clear_state();
      errors = 0;
      reported = 0;
      finished = 1'b0;
      tag_next = 100;
      expected_open_tag = -1;
      own_current = null;
      for (int s = 0; s < 2; s++) begin
        share_current[s] = null;
        neighbour_active[s] = 1'b0;
        share_ready_percent[s] = 100;
        share_ready_low[s] = 1'b0;
        out_held[s] = 1'b0;
        out_held_word[s] = '0;
        out_held_since[s] = 0;
        side_disabled_at[s] = -1000;
        side_enabled_at[s] = -1000;
        hs_out[s] = 1'b0;
        hs_in[s] = 1'b0;
      end
      for (int l = 0; l < NUM_LAYERS; l++) begin
        answer_current[l] = null;
        hs_ans[l] = 1'b0;
      end
      req_ready_percent = 100;
      req_ready_low = 1'b0;
      ret_ready_percent = 100;
      ret_ready_low = 1'b0;
      answer_delay_low = 1;
      answer_delay_high = 4;
      answer_error_percent = 10;
      answers_enabled = 1'b1;
      timing_checks = 1'b1;
      check_clu_ready = 1'b0;
      measuring = 1'b0;
      measured_first_edge = -1;
      measured_sum = 0;
      measured_events = 0;
      share_latency_max = 0;
      request_latency_max = 0;
      request_latency_bound = 29;
      last_share_stall = -1000;
      previous_event = null;
      previous_previous_event = null;
      hs_clu = 1'b0;
      hs_req = 1'b0;
      hs_ret = 1'b0;
      previous_req_valid = 1'b0;
      previous_ret_valid = 1'b0;
      clk_reset_fall = -1;
      clk_reset_rise = -1;
      aclk_reset_fall = -1;
      aclk_reset_rise = -1;
      clk_reset_request = 0;
      clk_reset_count = 0;
      aclk_reset_request = 0;
      aclk_reset_count = 0;
      aclk_reset_generation = 0;
      clk_flush_pending = 1'b0;
      clear_counter_model();
      reset_register_model();
      geometry_stage = 32'h0;
      tables_model = new();
      tables_snapshot = null;
      tables_changed = 1'b1;
      for (int l = 0; l < NUM_LAYERS; l++) for (int w = 0; w < TABLE_WORDS; w++) geometry_loaded[l][w] = 1'b0;
      for (int l = 0; l < NUM_LAYERS; l++) lane_copy[l] = '{32'h0};
    endfunction

    static function automatic void record_change(int start, int finish, int address, logic [31:0] value);
      change_t c;
      c.start = start;
      c.finish = finish;
      c.address = address;
      c.value = value;
      changes.push_back(c);
    endfunction

    // Value of a register at an edge; both values are returned where the edge falls inside a change window
    static function automatic bit value_at(int address, int edge_number, output logic [31:0] early, output logic [31:0] late);
      logic [31:0] value = register_reset_value(address);
      logic [31:0] old_value = value;
      bit in_window = 1'b0;
      foreach (changes[i]) begin
        if (changes[i].address != address || changes[i].start > edge_number) continue;
        old_value = value;
        value = changes[i].value;
        in_window = edge_number <= changes[i].finish;
      end
      early = in_window ? old_value : value;
      late = value;
      return in_window && (early != late);
    endfunction

    static function automatic void own_taken();
      own_send item = own_current;
      bench_event ev = item.owner;
      int cut_votes = 0;
      own_current = null;
      ev.own_edges.push_back(cycle);
      if (item.index == 0) begin
        ev.first_edge = cycle;
        if (expected_open_tag >= 0 && item.tag != expected_open_tag) count(COUNTER_TAG_ERRORS);
        if (ev.measured && measured_first_edge < 0) begin
          measured_first_edge = cycle;
          busy_start_ns = $realtime;
        end
        if (!ev.measured && measured_first_edge >= 0 && measuring) begin
          measuring = 1'b0;
          report_throughput(cycle);
        end
      end
      count(COUNTER_CLUSTERS_IN);
      foreach (ev.variants[v]) if (is_cut(item.word, ev.variants[v].cuts)) cut_votes++;
      if (cut_votes == ev.variants.size() && cut_votes > 0) count(COUNTER_CLUSTERS_CUT);
      else if (cut_votes > 0) count_maybe(COUNTER_CLUSTERS_CUT);
      if (item.last) begin
        ev.last_edge = cycle;
        expected_open_tag = (item.tag + 1) % TAG_MODULO;
        request_queue.push_back(ev);
      end
    endfunction

    static function automatic void report_throughput(int end_edge);
      real percent;
      int cycles = end_edge - measured_first_edge;
      if (cycles <= 0) begin
        mismatch("throughput window is empty");
        return;
      end
      busy_end_ns = $realtime;
      percent = 100.0 * real'(measured_sum) / real'(cycles);
      $display("FIGURE throughput_pct %0.2f", percent);
      $display("INFO throughput over %0d events: %0d cycles against %0d", measured_events, cycles, measured_sum);
      if (percent < 100.0) mismatch($sformatf("throughput %0.2f%% is below 100%%", percent));
    endfunction

    static function automatic void share_in_taken(int side);
      share_send item = share_current[side];
      share_current[side] = null;
      item.handshake_edge = cycle;
      share_received[side].push_back(item);
      while (share_received[side].size() > 4000) void'(share_received[side].pop_front());

      // A disabled side drops every word
      if (!side_on(side) || (cycle - side_disabled_at[side]) < 6 || (cycle - side_enabled_at[side]) < 6) begin
        if (!side_on(side) && (cycle - side_enabled_at[side]) >= 6 && (cycle - side_disabled_at[side]) >= 6)
          count(COUNTER_SHARE_STALE_W + side);
        else count_maybe(COUNTER_SHARE_STALE_W + side);
        item.dropped = 1'b1;
        return;
      end

      // A word of a lost event or of an event already closed is stale
      if (item.owner.lost || item.owner.close_edge >= 0) begin
        count(COUNTER_SHARE_STALE_W + side);
        item.dropped = 1'b1;
        return;
      end
      share_unsettled[side].push_back(item);
    endfunction

    // Decide the fate of the words of an event once its close is known
    static function automatic void settle_share_words(bench_event ev, int close_low, int close_high, bit side_enabled[2],
                                               bit side_maybe[2]);
      for (int s = 0; s < 2; s++) begin
        bit seen_sure = 1'b0;
        bit seen_maybe = 1'b0;
        for (int i = 0; i < share_unsettled[s].size(); i++) begin
          share_send item = share_unsettled[s][i];
          if (item.owner != ev) continue;
          share_unsettled[s].delete(i);
          i--;
          if (item.handshake_edge + 2 <= close_low) begin
            if (share_last(item.word)) seen_sure = 1'b1;
          end else if (item.handshake_edge + 2 > close_high) begin
            count(COUNTER_SHARE_STALE_W + s);
          end else begin
            count_maybe(COUNTER_SHARE_STALE_W + s);
            if (share_last(item.word)) seen_maybe = 1'b1;
          end
        end
        if (side_enabled[s] && !seen_sure) begin
          if (seen_maybe || side_maybe[s]) count_maybe(COUNTER_SHARE_TIMEOUT_W + s);
          else count(COUNTER_SHARE_TIMEOUT_W + s);
        end else if (side_maybe[s] && !seen_sure) begin
          count_maybe(COUNTER_SHARE_TIMEOUT_W + s);
        end
      end
    endfunction

    // Clusters of one side that are in the event for sure, and those that may be
    static function automatic void shared_in_event(bench_event ev, int side, int close_low, int close_high,
                                            output cluster_queue_t sure, output cluster_queue_t maybe);
      sure.delete();
      maybe.delete();
      foreach (share_received[side][i]) begin
        share_send item = share_received[side][i];
        if (item.owner != ev || item.cluster_index < 0 || item.dropped) continue;
        if (item.handshake_edge + 2 <= close_low) sure.push_back(share_cluster(item.word));
        else if (item.handshake_edge + 2 <= close_high) maybe.push_back(share_cluster(item.word));
      end
    endfunction

    // Edge at which a side's word with last was taken, or -1
    static function automatic int side_end_edge(bench_event ev, int side);
      foreach (share_received[side][i]) begin
        share_send item = share_received[side][i];
        if (item.owner == ev && share_last(item.word) && !item.dropped) return item.handshake_edge;
      end
      return -1;
    endfunction

    static function automatic int side_words_before_end(bench_event ev, int side);
      int n = 0;
      foreach (share_received[side][i]) if (share_received[side][i].owner == ev) n++;
      return n;
    endfunction

    // Distinct values of a register over a range of edges
    static function automatic void register_options(int address, int low_edge, int high_edge, output logic [31:0] options[$]);
      logic [31:0] early;
      logic [31:0] late;
      options.delete();
      if (high_edge - low_edge > 64) low_edge = high_edge - 64;
      for (int e = low_edge; e <= high_edge; e++) begin
        bit known_early = 1'b0;
        bit known_late = 1'b0;
        void'(value_at(address, e, early, late));
        foreach (options[i]) begin
          if (options[i] == early) known_early = 1'b1;
          if (options[i] == late) known_late = 1'b1;
        end
        if (!known_early) options.push_back(early);
        if (!known_late && late != early) options.push_back(late);
      end
    endfunction

    // Constants that a lane uses for an event. It copies the register at the close edge, except while aresetn holds
    // the aclk domain in reset, when it keeps the copy of the previous close.
    static function automatic void lane_constant_options(int layer, int low_edge, int high_edge,
                                                         output logic [31:0] options[$]);
      bit copy_taken = 1'b1;
      bit copy_kept = 1'b0;
      options.delete();
      if (aclk_reset_fall >= 0 && high_edge >= aclk_reset_fall - 2 &&
          (aclk_reset_rise < 0 || low_edge <= aclk_reset_rise + 8)) begin
        copy_kept = 1'b1;
        copy_taken = !(low_edge >= aclk_reset_fall + 6 && (aclk_reset_rise < 0 || high_edge < aclk_reset_rise));
      end
      if (copy_taken) register_options(ADDR_LAYER + 4 * layer, low_edge, high_edge, options);
      if (copy_kept) begin
        foreach (lane_copy[layer][i]) begin
          bit known = 1'b0;
          foreach (options[j]) if (options[j] == lane_copy[layer][i]) known = 1'b1;
          if (!known) options.push_back(lane_copy[layer][i]);
        end
      end
      lane_copy[layer] = options;
    endfunction

    // Every outcome of an event that the specification allows, given what the bench knows of its close
    static function automatic void build_candidates(bench_event ev);
      logic [31:0] control_options[$];
      logic [31:0] layer_options[NUM_LAYERS][$];
      ev.candidates.delete();
      register_options(ADDR_CONTROL, ev.close_low, ev.close_edge, control_options);
      for (int l = 0; l < NUM_LAYERS; l++) lane_constant_options(l, ev.close_low, ev.close_edge, layer_options[l]);
      foreach (ev.variants[v]) begin
        foreach (control_options[c]) begin
          cluster_queue_t sure[2];
          cluster_queue_t maybe[2];
          bit sides[2];
          for (int s = 0; s < 2; s++) begin
            sides[s] = control_options[c][s];
            if (sides[s]) shared_in_event(ev, s, ev.close_low, ev.close_edge, sure[s], maybe[s]);
            else begin
              sure[s].delete();
              maybe[s].delete();
            end
          end
          for (int with_maybe = 0; with_maybe < 2; with_maybe++) begin
            event_variant candidate;
            cluster_queue_t shared[2];
            candidate_queue_t seeds;
            if (with_maybe == 1 && maybe[0].size() == 0 && maybe[1].size() == 0) continue;
            candidate = copy_variant(ev.variants[v], ev.variants[v].label);
            for (int s = 0; s < 2; s++) begin
              candidate.side_enabled[s] = sides[s];
              shared[s] = sure[s];
              if (with_maybe == 1) foreach (maybe[s][i]) shared[s].push_back(maybe[s][i]);
            end
            seeds = top_seeds(event_candidates(ev.own, candidate.cuts, shared[SIDE_WEST], shared[SIDE_EAST]));
            for (int l = 0; l < NUM_LAYERS; l++) begin
              candidate.option_masks[l].delete();
              foreach (layer_options[l][o]) begin
                mask_t mask = '0;
                layer_constants_t constants = layer_constants(layer_options[l][o]);
                foreach (seeds[i]) begin
                  road_t r = road(seeds[i], constants, candidate.tables.bend[seeds[i].et >> 4],
                                  candidate.tables.cot[seeds[i].eta >> 2]);
                  if (!r.empty && !geometry_loaded[l][r.address])
                    mismatch($sformatf("bench uses geometry word %0d of layer %0d that it never loaded", r.address, l));
                  mask |= seed_mask(seeds[i], l, constants, candidate.tables);
                end
                candidate.option_masks[l].push_back(mask);
              end
            end
            ev.candidates.push_back(candidate);
          end
        end
      end
    endfunction

    // Sides that were enabled when the event closed, and those that may have been
    static function automatic void sides_at_close(bench_event ev, output bit enabled[2], output bit maybe[2]);
      logic [31:0] options[$];
      register_options(ADDR_CONTROL, ev.close_low, ev.close_edge, options);
      for (int s = 0; s < 2; s++) begin
        int votes = 0;
        foreach (options[i]) if (options[i][s]) votes++;
        enabled[s] = (votes == options.size()) && votes > 0;
        maybe[s] = (votes > 0) && !enabled[s];
      end
    endfunction

    static function automatic void first_request(bench_event ev);
      bit enabled[2];
      bit maybe[2];
      ev.fresh_close = ev.request_load_edge >= 0 && ev.request_load_edge > last_request_edge;
      if (ev.fresh_close) begin
        ev.close_edge = ev.request_load_edge - 22;
        ev.close_low = ev.close_edge;
      end else begin
        ev.close_edge = cycle - 23;
        ev.close_low = ev.last_edge + 3;
        if (ev.close_low > ev.close_edge) ev.close_low = ev.close_edge;
      end
      count(COUNTER_EVENTS_CLOSED);
      events_closed_total++;
      if (events_closed_total % 50 == 0) $display("INFO cycle %0d: %0d events closed", cycle, events_closed_total);
      build_candidates(ev);
      sides_at_close(ev, enabled, maybe);
      settle_share_words(ev, ev.close_low, ev.close_edge, enabled, maybe);
      check_close_timing(ev, enabled, maybe);
      previous_previous_event = previous_event;
      previous_event = ev;
    endfunction

    // Edge at which the first own word, empty or not, reaches the sorter and opens the event
    static function automatic int open_edge(bench_event ev);
      return ev.first_edge + 3;
    endfunction

    // Close edge against the rules of the specification
    static function automatic void check_close_timing(bench_event ev, bit enabled[2], bit maybe[2]);
      int timeout = share_timeout();
      int own_last = ev.last_edge;
      int lower = own_last + 3;
      int upper = own_last + 3;
      int own_sorter_upper = own_last + 3;
      int edge0 = own_last;
      bit previous_known = 1'b1;
      bit clean;
      int previous_close = -1000000;

      // Latency from edge 0
      for (int s = 0; s < 2; s++) begin
        int end_edge = side_end_edge(ev, s);
        if (enabled[s] && end_edge >= 0 && end_edge - 4 > edge0) edge0 = end_edge - 4;
      end
      ev.latency = cycle - edge0;
      if (ev.measured) begin
        if (ev.latency > request_latency_max) request_latency_max = ev.latency;
        if (ev.latency > request_latency_bound)
          mismatch($sformatf("event tag %0d first request %0d edges after edge 0, bound %0d", ev.tag, ev.latency,
                             request_latency_bound));
      end

      if (!timing_checks || maybe[0] || maybe[1]) return;

      // Previous close
      if (previous_event != null) begin
        if (previous_event.fresh_close) previous_close = previous_event.close_edge;
        else previous_known = 1'b0;
      end
      if (previous_close > -1000000) begin
        lower = (previous_close + 20 > lower) ? previous_close + 20 : lower;
        upper = (previous_close + 20 > upper) ? previous_close + 20 : upper;
        if (ev.first_edge + 3 <= previous_close && previous_close + 20 > own_sorter_upper)
          own_sorter_upper = previous_close + 20;
      end

      // Sides
      for (int s = 0; s < 2; s++) begin
        int end_edge;
        int side_lower;
        int side_upper;
        if (!enabled[s]) continue;
        end_edge = side_end_edge(ev, s);
        side_lower = own_last + 3 + timeout;
        side_upper = own_sorter_upper + timeout;
        if (end_edge >= 0) begin
          int seen_upper = end_edge + 2;
          if (previous_close > -1000000 && previous_close + 2 + side_words_before_end(ev, s) > seen_upper)
            seen_upper = previous_close + 2 + side_words_before_end(ev, s);

          // After rst_n the event opens when its first own word reaches the sorter, and share words that waited
          // for it go in one a cycle
          if (previous_event == null && open_edge(ev) + 1 + side_words_before_end(ev, s) > seen_upper)
            seen_upper = open_edge(ev) + 1 + side_words_before_end(ev, s);
          if (end_edge + 2 < side_lower) side_lower = end_edge + 2;
          if (seen_upper < side_upper) side_upper = seen_upper;
        end
        if (side_lower > lower) lower = side_lower;
        if (side_upper > upper) upper = side_upper;
      end

      // Lower bound holds in every case, the upper bound only without contention
      if (ev.fresh_close && ev.close_edge < lower)
        mismatch($sformatf("event tag %0d closed at edge %0d, earliest allowed %0d", ev.tag, ev.close_edge, lower));
      if (!ev.fresh_close && ev.close_edge < lower)
        mismatch($sformatf("event tag %0d first request at edge %0d, earliest allowed %0d", ev.tag, cycle, lower + 23));
      clean = previous_known && ev.fresh_close && scoreboard.size() < 12 && last_share_stall < ev.first_edge - 4 &&
              !near_clk_reset(60) && (previous_previous_event == null ||
              previous_previous_event.request_edges[NUM_LAYERS-1] < ev.close_edge);
      if (clean && ev.close_edge > upper)
        mismatch($sformatf("event tag %0d closed at edge %0d, latest allowed %0d (last own word at %0d)", ev.tag,
                           ev.close_edge, upper, own_last));
      ev.timing_checked = clean;
    endfunction

    static function automatic void check_mask(bench_event ev, int layer, mask_t actual);
      bit any = 1'b0;
      foreach (ev.candidates[k]) begin
        bit match = 1'b0;
        if (!ev.candidates[k].alive) continue;
        foreach (ev.candidates[k].option_masks[layer][o]) if (ev.candidates[k].option_masks[layer][o] == actual) match = 1'b1;
        if (match) any = 1'b1;
        else ev.candidates[k].alive = 1'b0;
      end
      if (!any) begin
        mask_t expected = (ev.candidates.size() > 0) ? ev.candidates[0].option_masks[layer][0] : '0;
        mismatch($sformatf("event tag %0d (%s) layer %0d mask expected %s got %s (%0d outcomes allowed)", ev.tag,
                           ev.label, layer, mask_text(expected), mask_text(actual), ev.candidates.size()));
        foreach (ev.candidates[k]) ev.candidates[k].alive = 1'b1;
      end
      requests_checked++;
      if (actual != '0) requests_with_bits++;
    endfunction

    static function automatic void request_taken();
      bench_event ev;
      int layer;
      if (request_queue.size() == 0) begin
        mismatch($sformatf("request tag %0d layer %0d with no event expected", cap_req_tag, cap_req_layer));
        return;
      end
      ev = request_queue[0];
      layer = ev.next_layer;
      if (layer == 0) first_request(ev);
      if (cap_req_tag != ev.tag[11:0] || cap_req_layer != layer[2:0])
        mismatch($sformatf("request expected tag %0d layer %0d got tag %0d layer %0d", ev.tag, layer, cap_req_tag,
                           cap_req_layer));
      check_mask(ev, layer, cap_req_mask);
      ev.request_edges[layer] = cycle;
      ev.next_layer++;
      if (layer == 0) begin
        scoreboard.push_back(ev);
        if (scoreboard.size() > 16)
          mismatch($sformatf("%0d events between close and retire, at most 16", scoreboard.size()));
      end
      plan_answer(ev, layer);
      if (layer == NUM_LAYERS - 1) begin
        void'(request_queue.pop_front());
        last_request_edge = cycle;
        for (int l = 0; l < NUM_LAYERS; l++) plan_late_answer(ev, l);
      end
    endfunction

    static function automatic void queue_answer(int port, int tag, bit error_flag, int earliest);
      answer_send item = new();
      int position;
      item.port = port;
      item.tag = tag;
      item.error_flag = error_flag;
      item.earliest_edge = earliest;
      position = answer_queue[port].size();
      while (position > 0 && answer_queue[port][position-1].earliest_edge > earliest) position--;
      answer_queue[port].insert(position, item);
    endfunction

    static function automatic int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'($urandom_range(high - low));
    endfunction

    static function automatic bit planned_error(int tag, int layer);
      if (plan_error.exists(tag)) return plan_error[tag][layer];
      return ($urandom_range(99) < answer_error_percent);
    endfunction

    static function automatic void plan_answer(bench_event ev, int layer);
      int mode = plan_mode.exists(ev.tag) ? plan_mode[ev.tag][layer] : 0;
      if (!answers_enabled) return;
      if (mode == 0) begin
        int delay = plan_mode.exists(ev.tag) ? plan_delay[ev.tag][layer] : random_range(answer_delay_low, answer_delay_high);
        queue_answer(layer, ev.tag, planned_error(ev.tag, layer), cycle + delay);
      end
      if (mode == 5) begin
        queue_answer(layer, ev.tag, planned_error(ev.tag, layer), cycle + 2);
        queue_answer(NUM_LAYERS - 1, ev.tag, 1'b0, cycle + 1);
      end
      if (mode == 4) begin
        queue_answer(layer, ev.tag, planned_error(ev.tag, layer), cycle + 1);
        queue_answer(layer, ev.tag, !planned_error(ev.tag, layer), cycle + 3);
      end
    endfunction

    static function automatic void plan_late_answer(bench_event ev, int layer);
      if (!answers_enabled || !plan_mode.exists(ev.tag) || plan_mode[ev.tag][layer] != 2) return;
      queue_answer(layer, ev.tag, planned_error(ev.tag, layer), cycle + plan_delay[ev.tag][layer]);
    endfunction

    static function automatic void apply_answer(int port, int tag, bit error_flag, int edge_number);
      bench_event entry = null;
      int last_request;
      foreach (scoreboard[i]) begin
        if (scoreboard[i].tag == tag && !scoreboard[i].retired) begin
          entry = scoreboard[i];
          break;
        end
      end
      if (entry != null) begin
        last_request = entry.request_edges[NUM_LAYERS-1];
        if (entry.request_edges[port] >= 0 && entry.request_edges[port] <= edge_number && !entry.answered[port] &&
            !(last_request >= 0 && edge_number > last_request + answer_timeout())) begin
          entry.answered[port] = 1'b1;
          entry.error_flag[port] = error_flag;
          return;
        end
      end
      count(COUNTER_ANSWERS_UNMATCHED);
    endfunction

    static function automatic void answer_taken(int port);
      answer_send item = answer_current[port];
      answer_current[port] = null;
      item.handshake_edge = cycle;
      apply_answer(port, item.tag, item.error_flag, cycle);
    endfunction

    static function automatic bit entry_complete(bench_event ev);
      for (int l = 0; l < NUM_LAYERS; l++) if (!ev.answered[l]) return 1'b0;
      return 1'b1;
    endfunction

    static function automatic void retire_taken();
      bench_event ev;
      logic [2*NUM_LAYERS-1:0] expected;
      if (scoreboard.size() == 0) begin
        mismatch($sformatf("retire tag %0d with no event waiting", cap_ret_tag));
        return;
      end
      ev = scoreboard[0];
      for (int l = 0; l < NUM_LAYERS; l++) expected[2*l +: 2] = layer_status(ev.answered[l], ev.error_flag[l]);
      if (cap_ret_tag != ev.tag[11:0] || cap_ret_status != expected)
        mismatch($sformatf("retire expected tag %0d status %03h got tag %0d status %03h", ev.tag, expected, cap_ret_tag,
                           cap_ret_status));
      if (!entry_complete(ev)) begin
        count(COUNTER_EVENTS_TIMED_OUT);
        if (ev.request_edges[NUM_LAYERS-1] < 0 || cycle <= ev.request_edges[NUM_LAYERS-1] + answer_timeout())
          mismatch($sformatf("event tag %0d retired at edge %0d before its timeout", ev.tag, cycle));
      end
      ev.retired = 1'b1;
      ev.retire_edge = cycle;
      void'(scoreboard.pop_front());
    endfunction

    static function automatic void share_out_taken(int side);
      share_expect head;
      while (share_expected[side].size() > 0 && share_expected[side][0].optional &&
             share_expected[side][0].word != cap_out[side])
        void'(share_expected[side].pop_front());
      out_held[side] = 1'b0;
      if (share_expected[side].size() == 0) begin
        mismatch($sformatf("%s share word %014h with none expected", side_name(side), cap_out[side]));
        return;
      end
      head = share_expected[side].pop_front();
      if (head.word != cap_out[side]) begin
        mismatch($sformatf("%s share word expected %014h got %014h", side_name(side), head.word, cap_out[side]));
        return;
      end
      if (head.own_index < head.owner.own_edges.size()) begin
        int latency = cycle - head.owner.own_edges[head.own_index];
        if (latency < 3) mismatch($sformatf("%s share word taken %0d edges after its cluster, at least 3", side_name(side),
                                            latency));
        if (head.owner.measured && latency > share_latency_max) share_latency_max = latency;
      end
    endfunction

    static function automatic void share_dropped(int side, int held_for);
      share_expect head;
      bench_event owner;
      bit disabled_recently = !side_on(side) || (cycle - side_disabled_at[side]) < 6;
      int n = 0;
      bit optional = 1'b0;
      while (share_expected[side].size() > 0 && share_expected[side][0].optional &&
             share_expected[side][0].word != out_held_word[side])
        void'(share_expected[side].pop_front());
      if (share_expected[side].size() == 0) begin
        mismatch($sformatf("%s share word %014h withdrawn with none expected", side_name(side), out_held_word[side]));
        return;
      end
      head = share_expected[side][0];
      owner = head.owner;
      if (head.word != out_held_word[side])
        mismatch($sformatf("%s share word withdrawn, expected %014h held %014h", side_name(side), head.word,
                           out_held_word[side]));
      if (!disabled_recently && held_for < share_timeout())
        mismatch($sformatf("%s share word withdrawn after %0d cycles, timeout %0d", side_name(side), held_for,
                           share_timeout()));
      while (share_expected[side].size() > 0 && share_expected[side][0].owner == owner) begin
        share_expect w = share_expected[side].pop_front();
        if (w.optional) optional = 1'b1;
        n++;
        if (share_last(w.word)) break;
      end
      if (optional) return;
      if (disabled_recently) count_maybe(COUNTER_SHARE_OUT_DROP_W + side, n);
      else count(COUNTER_SHARE_OUT_DROP_W + side, n);
    endfunction

    static function automatic void monitor_share_output(int side);
      bit valid = out_valid(side);
      share_word_t data = out_data(side);
      if (out_held[side]) begin
        if (!valid || data != out_held_word[side]) begin
          share_dropped(side, cycle - out_held_since[side]);
          out_held[side] = 1'b0;
        end else begin
          int held_for = cycle - out_held_since[side];
          if (side_on(side) && held_for == share_timeout() + 3)
            mismatch($sformatf("%s share word held %0d cycles, timeout %0d", side_name(side), held_for, share_timeout()));
        end
      end
      if (valid && !side_on(side) && cycle - side_disabled_at[side] == 5)
        mismatch($sformatf("%s share output valid on a disabled side", side_name(side)));
      if (valid && !out_held[side]) begin
        out_held[side] = 1'b1;
        out_held_word[side] = data;
        out_held_since[side] = cycle;
        if (share_expected[side].size() == 0)
          mismatch($sformatf("%s share word %014h presented with none expected", side_name(side), data));
      end
      if (valid && !share_out_ready[side]) last_share_stall = cycle;
    endfunction

    // Side enable changes made by the tests
    static function automatic void side_disabled(int side);
      side_disabled_at[side] = cycle;
      foreach (share_expected[side][i]) begin
        if (!share_expected[side][i].optional) count_maybe(COUNTER_SHARE_OUT_DROP_W + side);
        share_expected[side][i].optional = 1'b1;
      end
    endfunction

    static function automatic void flush_clk_domain();
      foreach (request_queue[i]) request_queue[i].lost = 1'b1;
      foreach (scoreboard[i]) scoreboard[i].lost = 1'b1;
      foreach (all_events[i]) begin
        if (all_events[i].first_edge >= 0 && !all_events[i].retired) all_events[i].lost = 1'b1;
      end
      request_queue.delete();
      scoreboard.delete();
      for (int s = 0; s < 2; s++) begin
        share_expect kept[$];
        foreach (share_expected[s][i]) if (!share_expected[s][i].owner.lost) kept.push_back(share_expected[s][i]);
        share_expected[s] = kept;
        out_held[s] = 1'b0;

        // Words taken before the reset are gone, whatever their event
        foreach (share_unsettled[s][i]) share_unsettled[s][i].dropped = 1'b1;
        share_unsettled[s].delete();
      end
      clear_counter_model();
      for (int l = 0; l < NUM_LAYERS; l++) lane_copy[l] = '{32'h0};
      expected_open_tag = -1;
      previous_event = null;
      previous_previous_event = null;
      last_request_edge = -1;
      previous_req_valid = 1'b0;
      previous_ret_valid = 1'b0;
    endfunction

    // Abandon the rest of the event on clu_* when rst_n is asserted
    static function automatic void abandon_own_event();
      bench_event ev = null;
      if (own_current != null) ev = own_current.owner;
      else if (own_queue.size() > 0 && own_queue[0].index > 0) ev = own_queue[0].owner;
      own_current = null;
      if (ev == null) return;
      ev.lost = 1'b1;
      while (own_queue.size() > 0 && own_queue[0].owner == ev) void'(own_queue.pop_front());
    endfunction

    static function automatic void drive_reset();
      if (clk_reset_request > 0 && rst_n) begin
        rst_n = 1'b0;
        clk_reset_fall = cycle;
        clk_reset_rise = -1;
        clk_reset_count = clk_reset_request;
        clk_reset_request = 0;
        clk_flush_pending = 1'b1;
        abandon_own_event();
        $display("INFO cycle %0d: rst_n asserted for %0d cycles", cycle, clk_reset_count);
      end else if (!rst_n && clk_reset_count > 0) begin
        clk_reset_count--;
        if (clk_reset_count == 0) begin
          rst_n = 1'b1;
          clk_reset_rise = cycle;
        end
      end

      // aresetn, in aclk cycles of two clk cycles each
      if (aclk_reset_request > 0 && aresetn) begin
        aclk_reset_count = 2 * aclk_reset_request;
        aclk_reset_request = 0;
        aclk_reset_begin();
      end else if (!aresetn && aclk_reset_count > 0) begin
        aclk_reset_count--;
        if (aclk_reset_count == 0) aclk_reset_end();
      end
    endfunction

    // Present nothing in the two edges before the reset reaches the ports, since a word taken there is lost
    static function automatic bit reset_arriving();
      return !rst_n && clk_reset_fall >= 0 && cycle <= clk_reset_fall + 2;
    endfunction

    static function automatic void drive_own();
      if (own_current == null && reset_arriving()) begin
        clu_valid = 1'b0;
        return;
      end
      if (own_current == null) begin
        clu_valid = 1'b0;
        if (own_queue.size() > 0) begin
          if (own_queue[0].gap > 0) own_queue[0].gap--;
          else own_current = own_queue.pop_front();
        end
      end
      if (own_current != null) begin
        clu_valid = 1'b1;
        clu_et = own_current.word.et;
        clu_eta = own_current.word.eta;
        clu_phi = own_current.word.phi;
        clu_quality = own_current.word.quality;
        clu_tag = own_current.tag[11:0];
        clu_last = own_current.last;
      end
    endfunction

    static function automatic int share_earliest(share_send item);
      if (item.absolute_edge >= 0) return item.absolute_edge;
      if (item.anchor == null || item.anchor.first_edge < 0) return -1;
      return item.anchor.first_edge + item.offset;
    endfunction

    static function automatic void drive_share_input(int side);
      if (share_current[side] == null && share_queue[side].size() > 0 && !reset_arriving()) begin
        int earliest = share_earliest(share_queue[side][0]);
        if (earliest >= 0 && earliest <= cycle + 1) share_current[side] = share_queue[side].pop_front();
      end
      share_in_valid[side] = (share_current[side] != null);
      share_in_data[side] = (share_current[side] != null) ? share_current[side].word : '0;
    endfunction

    static function automatic bit random_ready(int percent);
      if (percent >= 100) return 1'b1;
      return $urandom_range(99) < percent;
    endfunction

    static function automatic void drive_readies();
      req_ready = !req_ready_low && random_ready(req_ready_percent);
      ret_ready = !ret_ready_low && random_ready(ret_ready_percent);
      for (int s = 0; s < 2; s++) share_out_ready[s] = !share_ready_low[s] && random_ready(share_ready_percent[s]);
    endfunction

    static function automatic void drive_answers();
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (answer_current[l] == null && answer_queue[l].size() > 0 && answer_queue[l][0].earliest_edge <= cycle + 1)
          answer_current[l] = answer_queue[l].pop_front();
      end

      // Answer in the same edge as the request where the plan says so
      if (hs_req && request_queue.size() > 0) begin
        bench_event ev = request_queue[0];
        int layer = ev.next_layer;
        if (layer < NUM_LAYERS && plan_mode.exists(ev.tag) && plan_mode[ev.tag][layer] == 3 && answer_current[layer] == null) begin
          answer_send item = new();
          item.port = layer;
          item.tag = ev.tag;
          item.error_flag = planned_error(ev.tag, layer);
          item.earliest_edge = cycle + 1;
          answer_current[layer] = item;
        end
      end
      for (int l = 0; l < NUM_LAYERS; l++) begin
        ans_valid[l] = (answer_current[l] != null);
        ans_tag[12*l +: 12] = (answer_current[l] != null) ? answer_current[l].tag[11:0] : 12'h0;
        ans_error[l] = (answer_current[l] != null) ? answer_current[l].error_flag : 1'b0;
      end
    endfunction

    static function automatic void check_outputs();
      // Judge nothing before the reset at the start has passed its synchronizer
      if (before_first_reset()) return;

      // Reset windows of the clk ports
      if (clk_outputs_held_low()) begin
        if (clu_ready || req_valid || ret_valid || shw_out_valid || she_out_valid || shw_in_ready || she_in_ready ||
            ans_ready != '0)
          mismatch($sformatf("clk port valid or ready high in reset: clu_ready %0b req_valid %0b ret_valid %0b share out %0b%0b share in ready %0b%0b ans_ready %b",
                             clu_ready, req_valid, ret_valid, shw_out_valid, she_out_valid, shw_in_ready, she_in_ready,
                             ans_ready));
      end
      if (!near_clk_reset(4) && rst_n && cycle > 8 && ans_ready != {NUM_LAYERS{1'b1}})
        mismatch($sformatf("ans_ready %b while rst_n is released", ans_ready));
      if (check_clu_ready && rst_n && !clu_ready && !near_clk_reset(6))
        mismatch("clu_ready low in the sustained workload");

      // Requests
      if (req_valid) begin
        bit fresh_word = !previous_req_valid || hs_req;
        if (fresh_word) begin
          if (request_queue.size() == 0) mismatch($sformatf("request tag %0d layer %0d presented with no event expected",
                                                            req_tag, req_layer));
          else if (request_queue[0].next_layer == 0) request_queue[0].request_load_edge = cycle;
        end else if (req_tag != previous_req_tag || req_layer != previous_req_layer || req_mask != previous_req_mask) begin
          mismatch("request changed before its handshake");
        end
      end else begin
        if (previous_req_valid && !hs_req && !clk_outputs_held_low() && !near_clk_reset(3))
          mismatch("req_valid fell before its handshake");
        if (request_continues && !near_clk_reset(3))
          mismatch("requests of one event not on consecutive edges");
      end
      request_continues = 1'b0;

      // Retire
      if (ret_valid) begin
        bit fresh_word = !previous_ret_valid || hs_ret;
        if (fresh_word) begin
          if (scoreboard.size() == 0) mismatch($sformatf("retire tag %0d presented with no event waiting", ret_tag));
          else begin
            bench_event ev = scoreboard[0];
            int last_request = ev.request_edges[NUM_LAYERS-1];
            if (last_request < 0) mismatch($sformatf("retire of tag %0d before its last request", ev.tag));
            else if (!entry_complete(ev) && cycle <= last_request + answer_timeout())
              mismatch($sformatf("retire of tag %0d loaded at edge %0d, unanswered and timeout at %0d", ev.tag, cycle,
                                 last_request + answer_timeout()));
          end
        end else if (ret_tag != previous_ret_tag || ret_status != previous_ret_status) begin
          mismatch("retire word changed before its handshake");
        end
      end else if (previous_ret_valid && !hs_ret && !clk_outputs_held_low() && !near_clk_reset(3)) begin
        mismatch("ret_valid fell before its handshake");
      end

      // Share outputs
      for (int s = 0; s < 2; s++) monitor_share_output(s);

      previous_req_valid = req_valid;
      previous_req_tag = req_tag;
      previous_req_layer = req_layer;
      previous_req_mask = req_mask;
      previous_ret_valid = ret_valid;
      previous_ret_tag = ret_tag;
      previous_ret_status = ret_status;
    endfunction

    static function automatic void engine_step();
      // Outputs mean nothing until the first reset has reached them
      if (engine_running && outputs_unknown && cycle <= clk_reset_fall + 2) begin
        hs_clu = 1'b0;
        hs_req = 1'b0;
        hs_ret = 1'b0;
        for (int s = 0; s < 2; s++) begin
          hs_out[s] = 1'b0;
          hs_in[s] = 1'b0;
        end
        for (int l = 0; l < NUM_LAYERS; l++) hs_ans[l] = 1'b0;
        return;
      end
      outputs_unknown = 1'b0;
      if (engine_running) begin
        // Handshakes at the rising edge just passed, requests before answers before retire
        if (hs_clu) own_taken();
        for (int s = 0; s < 2; s++) if (hs_in[s]) share_in_taken(s);
        if (hs_req) begin
          request_taken();
          if (request_queue.size() > 0 && request_queue[0].next_layer > 0) request_continues = 1'b1;
        end
        for (int l = 0; l < NUM_LAYERS; l++) if (hs_ans[l]) answer_taken(l);
        if (hs_ret) retire_taken();
        for (int s = 0; s < 2; s++) if (hs_out[s]) share_out_taken(s);
        if (clk_flush_pending && cycle >= clk_reset_fall + 2) begin
          clk_flush_pending = 1'b0;
          flush_clk_domain();
        end

        check_outputs();

        // Inputs for the next rising edge
        drive_reset();
        drive_own();
        for (int s = 0; s < 2; s++) drive_share_input(s);
        drive_readies();
        hs_req = req_valid && req_ready;
        hs_ret = ret_valid && ret_ready;
        for (int s = 0; s < 2; s++) hs_out[s] = out_valid(s) && share_out_ready[s];
        cap_req_tag = req_tag;
        cap_req_layer = req_layer;
        cap_req_mask = req_mask;
        cap_ret_tag = ret_tag;
        cap_ret_status = ret_status;
        cap_out[SIDE_WEST] = shw_out_data;
        cap_out[SIDE_EAST] = she_out_data;
        drive_answers();
        hs_clu = clu_valid && clu_ready;
        for (int s = 0; s < 2; s++) hs_in[s] = share_in_valid[s] && in_ready(s);
        for (int l = 0; l < NUM_LAYERS; l++) hs_ans[l] = ans_valid[l] && ans_ready[l];
        if (before_first_reset()) begin
          hs_req = 1'b0;
          hs_ret = 1'b0;
          for (int s = 0; s < 2; s++) hs_out[s] = 1'b0;
        end
      end
    endfunction

    static task automatic aclk_tick();
      do @(negedge clk); while (cycle % 2 != 0);
    endtask

    // A table access alone answers within 12 aclk cycles, one behind the other channel's table access within 24
    static function automatic bit uses_table_port(int address, bit write_access);
      int target;
      int index;
      int half;
      if (!decode_table(address, target, index, half)) return 1'b0;
      return !(write_access && target >= 2 && half == 0);
    endfunction

    static function automatic void check_response_time(int channel, int address, int complete_edge, int response_edge);
      int aclk_cycles = (response_edge - complete_edge) / 2;
      bit table_access = uses_table_port(address, channel == 0);
      int other = 1 - channel;
      int limit = axi_response_limit;
      if (table_access && table_busy_start[other] >= 0 && table_busy_start[other] <= response_edge &&
          (table_busy_end[other] < 0 || table_busy_end[other] >= complete_edge))
        limit = 2 * axi_response_limit;
      if (aclk_cycles > axi_response_worst) axi_response_worst = aclk_cycles;
      if (table_access && aclk_cycles > axi_table_response_worst) axi_table_response_worst = aclk_cycles;
      if (aclk_cycles > limit)
        mismatch($sformatf("AXI response to %04h after %0d aclk cycles, at most %0d", address, aclk_cycles, limit));
    endfunction

    static task automatic serve_write(axi_request request);
      int address = request.address;
      logic [31:0] data = request.data;
      logic [3:0] strobe = request.strobe;
      int address_delay = request.address_delay;
      int data_delay = request.data_delay;
      logic [1:0] response;
      bit done;
      int generation = aclk_reset_generation;
      int address_edge = -1;
      int data_edge = -1;
      int complete_edge;
      int seen_edge = -1;
      bit address_pending = 1'b0;
      bit data_pending = 1'b0;
      bit response_pending = 1'b0;
      bit seen = 1'b0;
      logic [1:0] seen_response = 2'b00;
      int ticks = 0;
      done = 1'b0;
      response = 2'b11;
      axi_write_busy = 1'b1;

      // Address and data, in either order
      forever begin
        aclk_tick();
        if (generation != aclk_reset_generation) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          axi_write_busy = 1'b0;
          request.response = response;
          request.done = done;
          return;
        end
        if (address_pending) begin
          address_edge = cycle - 1;
          s_axi_awvalid = 1'b0;
          address_pending = 1'b0;
        end
        if (data_pending) begin
          data_edge = cycle - 1;
          s_axi_wvalid = 1'b0;
          data_pending = 1'b0;
        end
        if (address_edge >= 0 && data_edge >= 0) break;
        if (address_edge < 0 && ticks >= address_delay) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = address[15:0];
        end
        if (data_edge < 0 && ticks >= data_delay) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
        end
        address_pending = s_axi_awvalid && s_axi_awready;
        data_pending = s_axi_wvalid && s_axi_wready;
        ticks++;
        if (ticks > 600) begin
          mismatch($sformatf("AXI write to %04h: address or data never taken", address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          axi_write_busy = 1'b0;
          request.response = response;
          request.done = done;
          return;
        end
      end
      complete_edge = (address_edge > data_edge) ? address_edge : data_edge;
      if (uses_table_port(address, 1'b1)) begin
        table_busy_start[0] = complete_edge;
        table_busy_end[0] = -1;
      end
      axi_last_complete_edge = complete_edge;
      if (address == ADDR_CONTROL && strobe[0]) control_write_started(data);

      // Response
      ticks = 0;
      forever begin
        if (s_axi_bvalid && !seen) begin
          seen = 1'b1;
          seen_edge = cycle - 1;
          seen_response = s_axi_bresp;
        end else if (seen && (!s_axi_bvalid || s_axi_bresp != seen_response)) begin
          mismatch("bvalid or bresp changed before the handshake");
        end
        s_axi_bready = random_ready(bready_percent);
        response_pending = s_axi_bvalid && s_axi_bready;
        response = s_axi_bresp;
        aclk_tick();
        if (generation != aclk_reset_generation) begin
          s_axi_bready = 1'b0;
          axi_write_busy = 1'b0;
          request.response = response;
          request.done = done;
          return;
        end
        if (response_pending) begin
          s_axi_bready = 1'b0;
          break;
        end
        ticks++;
        if (ticks > 600) begin
          mismatch($sformatf("AXI write to %04h: no response", address));
          s_axi_bready = 1'b0;
          axi_write_busy = 1'b0;
          request.response = response;
          request.done = done;
          return;
        end
      end
      axi_last_response_edge = cycle - 1;
      check_response_time(0, address, complete_edge, seen_edge);
      done = 1'b1;
      axi_write_busy = 1'b0;
      request.response = response;
      request.done = done;
      request.complete_edge = complete_edge;
    endtask

    static task automatic serve_read(axi_request request);
      int address = request.address;
      int address_delay = request.address_delay;
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      int generation = aclk_reset_generation;
      int address_edge = -1;
      int seen_edge = -1;
      bit address_pending = 1'b0;
      bit response_pending = 1'b0;
      bit seen = 1'b0;
      logic [31:0] seen_data = '0;
      logic [1:0] seen_response = 2'b00;
      int ticks = 0;
      done = 1'b0;
      data = '0;
      response = 2'b11;
      axi_read_busy = 1'b1;

      // Address
      forever begin
        aclk_tick();
        if (generation != aclk_reset_generation) begin
          s_axi_arvalid = 1'b0;
          axi_read_busy = 1'b0;
          request.response = response;
          request.done = done;
          return;
        end
        if (address_pending) begin
          address_edge = cycle - 1;
          s_axi_arvalid = 1'b0;
          break;
        end
        if (ticks >= address_delay) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = address[15:0];
        end
        address_pending = s_axi_arvalid && s_axi_arready;
        ticks++;
        if (ticks > 600) begin
          mismatch($sformatf("AXI read of %04h: address never taken", address));
          s_axi_arvalid = 1'b0;
          axi_read_busy = 1'b0;
          request.response = response;
          request.done = done;
          return;
        end
      end
      axi_read_complete_edge = address_edge;
      if (uses_table_port(address, 1'b0)) begin
        table_busy_start[1] = address_edge;
        table_busy_end[1] = -1;
      end

      // Response
      ticks = 0;
      forever begin
        if (s_axi_rvalid && !seen) begin
          seen = 1'b1;
          seen_edge = cycle - 1;
          seen_data = s_axi_rdata;
          seen_response = s_axi_rresp;
        end else if (seen && (!s_axi_rvalid || s_axi_rresp != seen_response || s_axi_rdata != seen_data)) begin
          mismatch("rvalid, rdata or rresp changed before the handshake");
        end
        s_axi_rready = random_ready(rready_percent);
        response_pending = s_axi_rvalid && s_axi_rready;
        data = s_axi_rdata;
        response = s_axi_rresp;
        aclk_tick();
        if (generation != aclk_reset_generation) begin
          s_axi_rready = 1'b0;
          axi_read_busy = 1'b0;
          request.response = response;
          request.done = done;
          return;
        end
        if (response_pending) begin
          s_axi_rready = 1'b0;
          break;
        end
        ticks++;
        if (ticks > 600) begin
          mismatch($sformatf("AXI read of %04h: no response", address));
          s_axi_rready = 1'b0;
          axi_read_busy = 1'b0;
          request.response = response;
          request.done = done;
          return;
        end
      end
      check_response_time(1, address, address_edge, seen_edge);
      done = 1'b1;
      axi_read_busy = 1'b0;
      request.response = response;
      request.done = done;
      request.data = data;
      request.complete_edge = address_edge;
    endtask

    static task automatic write_server();
      forever begin
        aclk_tick();

        // A master keeps its valid signals low while aresetn is asserted
        if (write_requests.size() > 0 && aresetn) begin
          axi_request request = write_requests.pop_front();
          axi_write_busy = 1'b1;
          serve_write(request);
          if (table_busy_end[0] < 0) table_busy_end[0] = cycle;
          axi_write_busy = 1'b0;
          request.finished = 1'b1;
        end
      end
    endtask

    static task automatic read_server();
      forever begin
        aclk_tick();

        // A master keeps its valid signals low while aresetn is asserted
        if (read_requests.size() > 0 && aresetn) begin
          axi_request request = read_requests.pop_front();
          axi_read_busy = 1'b1;
          serve_read(request);
          if (table_busy_end[1] < 0) table_busy_end[1] = cycle;
          axi_read_busy = 1'b0;
          request.finished = 1'b1;
        end
      end
    endtask

    static task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit done, input int address_delay = 0,
                             input int data_delay = 0);
      axi_request request = new();
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.address_delay = address_delay;
      request.data_delay = data_delay;
      write_requests.push_back(request);
      while (!request.finished) @(negedge clk);
      response = request.response;
      done = request.done;
    endtask

    static task automatic axi_read(input int address, output logic [31:0] data, output logic [1:0] response, output bit done,
                            input int address_delay = 0);
      axi_request request = new();
      request.address = address;
      request.address_delay = address_delay;
      read_requests.push_back(request);
      while (!request.finished) @(negedge clk);
      data = request.data;
      response = request.response;
      done = request.done;
    endtask

    // Responses and outputs of the slave that no access asked for
    static task automatic axi_monitor();
      forever begin
        aclk_tick();
        if (engine_running && !outputs_unknown && cycle > aclk_reset_fall + 6) begin
          if (aclk_outputs_held_low() && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
            mismatch($sformatf("AXI ready or valid high in reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
          if (s_axi_bvalid && !axi_write_busy && !aclk_in_reset_window(8)) mismatch("bvalid with no write in progress");
          if (s_axi_rvalid && !axi_read_busy && !aclk_in_reset_window(8)) mismatch("rvalid with no read in progress");
        end
      end
    endtask

    static function automatic void control_write_started(logic [31:0] data);
      for (int s = 0; s < 2; s++) begin
        if (control_value[s] && !data[s]) side_disabled(s);
        if (!control_value[s] && data[s]) side_enabled_at[s] = cycle;
      end
    endfunction

    static function automatic string response_text(logic [1:0] response);
      case (response)
        RESP_OKAY: return "OKAY";
        RESP_SLVERR: return "SLVERR";
        2'b01: return "EXOKAY";
        default: return "DECERR";
      endcase
    endfunction

    // Write a register; the model follows where the response is OKAY
    static task automatic register_write(input int address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                  input int address_delay = 0, input int data_delay = 0);
      logic [1:0] response;
      bit done;
      logic [31:0] updated;
      axi_write(address, data, strobe, response, done, address_delay, data_delay);
      if (!done) return;
      if (is_writable_register(address)) begin
        if (response != RESP_OKAY) begin
          mismatch($sformatf("write of register %04h answered %s", address, response_text(response)));
          return;
        end
        updated = register_after_write(address, register_model_value(address), data, strobe);
        record_change(axi_last_complete_edge, axi_last_response_edge, address, updated);
        set_register_model(address, updated);
      end else if (is_register(address)) begin
        if (response != RESP_OKAY && response != RESP_SLVERR)
          mismatch($sformatf("write of read-only register %04h answered %s", address, response_text(response)));
      end else begin
        int target;
        int index;
        int half;
        if (!decode_table(address, target, index, half) && response != RESP_SLVERR)
          mismatch($sformatf("write of unmapped address %04h answered %s", address, response_text(response)));
      end
    endtask

    // Read a register and compare it with the model
    static task automatic register_check(input int address, input int address_delay = 0);
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      axi_read(address, data, response, done, address_delay);
      if (!done) return;
      if (!is_register(address)) begin
        if (response != RESP_SLVERR)
          mismatch($sformatf("read of unmapped address %04h answered %s", address, response_text(response)));
        return;
      end
      if (response != RESP_OKAY) begin
        mismatch($sformatf("read of register %04h answered %s", address, response_text(response)));
        return;
      end
      if (address == ADDR_STATUS || is_counter(address)) return;
      if (data != register_model_value(address))
        mismatch($sformatf("register %04h expected %08h got %08h", address, register_model_value(address), data));
    endtask

    static task automatic register_read(input int address, output logic [31:0] data, output logic [1:0] response);
      bit done;
      axi_read(address, data, response, done);
      if (!done) response = 2'b11;
    endtask

    // Table word write: one access for bend and cot, two halves for geometry
    static task automatic table_write(input int target, input int index, input logic [63:0] value, output logic [1:0] response);
      bit done;
      if (target == 0 || target == 1) begin
        int address = (target == 0) ? bend_address(index) : cot_address(index);
        axi_write(address, {16'h0, value[15:0]}, 4'hF, response, done);
        if (!done) response = 2'b11;
        if (response == RESP_OKAY) begin
          if (target == 0) tables_model.bend[index] = value[15:0];
          else tables_model.cot[index] = value[15:0];
          tables_changed = 1'b1;
        end
      end else begin
        logic [1:0] low_response;
        axi_write(geometry_address(target - 2, index, 0), value[31:0], 4'hF, low_response, done);
        if (done && low_response == RESP_OKAY) geometry_stage = value[31:0];
        axi_write(geometry_address(target - 2, index, 1), value[63:32], 4'hF, response, done);
        if (!done) response = 2'b11;
        if (response == RESP_OKAY) begin
          tables_model.geometry[target - 2][index] = {value[63:32], geometry_stage};
          tables_changed = 1'b1;
          geometry_loaded[target - 2][index] = 1'b1;
        end
      end
    endtask

    static task automatic table_read(input int target, input int index, output logic [63:0] value, output logic [1:0] response);
      logic [31:0] data;
      bit done;
      value = '0;
      if (target == 0 || target == 1) begin
        axi_read((target == 0) ? bend_address(index) : cot_address(index), data, response, done);
        if (!done) response = 2'b11;
        value = {32'h0, data};
      end else begin
        logic [1:0] low_response;
        axi_read(geometry_address(target - 2, index, 0), data, low_response, done);
        value[31:0] = data;
        axi_read(geometry_address(target - 2, index, 1), data, response, done);
        if (!done) response = 2'b11;
        value[63:32] = data;
        if (low_response != RESP_OKAY) response = low_response;
      end
    endtask

    static function automatic logic [63:0] model_table_word(int target, int index);
      if (target == 0) return {48'h0, tables_model.bend[index]};
      if (target == 1) return {48'h0, tables_model.cot[index]};
      return tables_model.geometry[target - 2][index];
    endfunction

    static function automatic string target_name(int target);
      if (target == 0) return "BEND";
      if (target == 1) return "COT";
      return $sformatf("GEOMETRY_%0d", target - 2);
    endfunction

    static task automatic table_check(input int target, input int index);
      logic [63:0] value;
      logic [1:0] response;
      table_read(target, index, value, response);
      if (response != RESP_OKAY) mismatch($sformatf("read of %s[%0d] answered %s", target_name(target), index,
                                                    response_text(response)));
      else if (value != model_table_word(target, index))
        mismatch($sformatf("%s[%0d] expected %016h got %016h", target_name(target), index, model_table_word(target, index),
                           value));
    endtask

    // Read every counter and hold it to the model's range
    static task automatic check_counters();
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        logic [31:0] data;
        logic [1:0] response;
        register_read(ADDR_CLUSTERS_IN + 4 * i, data, response);
        if (response != RESP_OKAY) mismatch($sformatf("read of %s answered %s", counter_name(i), response_text(response)));
        else if (int'(data) < count_low[i] || int'(data) > count_high[i]) begin
          if (count_low[i] == count_high[i])
            mismatch($sformatf("counter %s expected %0d got %0d", counter_name(i), count_low[i], data));
          else mismatch($sformatf("counter %s expected %0d to %0d got %0d", counter_name(i), count_low[i], count_high[i],
                                  data));
        end else $display("INFO counter %s = %0d", counter_name(i), data);
      end
    endtask

    static function automatic logic [15:0] bend_value(int index);
      int value = (index == 0) ? 65535 : 60000 / index;
      value = value + random_range(-value / 16, value / 16);
      if (value > 65535) value = 65535;
      if (value < 0) value = 0;
      return value[15:0];
    endfunction

    // Moderate entries keep the road centre in z bins 6 to 9, the outer ones push it off the sector
    static function automatic logic [15:0] cot_value(int index);
      int value;
      if (index >= 64 && index < 192) value = (index - 128) * 30 + random_range(-40, 40);
      else if (index < 64) value = -32000 - random_range(0, 767);
      else value = 32000 + random_range(0, 767);
      if (value > 2047 && index >= 64 && index < 192) value = 2047;
      if (value < -2047 && index >= 64 && index < 192) value = -2047;
      return value[15:0];
    endfunction

    static function automatic logic [63:0] geometry_value(int address, int layer);
      int phi_bin = address % 16;
      int z_bin = address / 16;
      int col = phi_bin;
      int row = z_bin / 2;
      int phi_edge_lo;
      int phi_edge_hi;
      int z_edge_lo;
      int z_edge_hi;
      logic [63:0] word;
      if ($urandom_range(9) == 0) col = (col > 0) ? col - 1 : col;
      phi_edge_lo = clamp(256 * col + random_range(-40, 40), 0, 4095);
      phi_edge_hi = clamp(phi_edge_lo + 256 + random_range(-30, 30), 0, 4095);
      z_edge_lo = clamp(512 * row + random_range(-50, 50), 0, 4095);
      z_edge_hi = clamp(z_edge_lo + 512 + random_range(-50, 50), 0, 4095);
      word = geometry_word(col, row, phi_edge_lo, phi_edge_hi, z_edge_lo, z_edge_hi, 16 * layer + int'($urandom_range(15)));
      word[7] = $urandom_range(1);
      return word;
    endfunction

    static function automatic bit geometry_bin_used(int address);
      int z_bin = address / 16;
      return z_bin == 0 || z_bin == 15 || (z_bin >= 6 && z_bin <= 9);
    endfunction

    // Write the tables; all of them, or the words that the generated clusters can reach
    static task automatic load_tables(input bit full);
      logic [1:0] response;
      $display("INFO cycle %0d: loading tables (%s)", cycle, full ? "every word" : "reachable words");
      for (int w = 0; w < TABLE_WORDS; w++) begin
        table_write(0, w, {48'h0, bend_value(w)}, response);
        if (response != RESP_OKAY) mismatch($sformatf("write of BEND[%0d] answered %s", w, response_text(response)));
        table_write(1, w, {48'h0, cot_value(w)}, response);
        if (response != RESP_OKAY) mismatch($sformatf("write of COT[%0d] answered %s", w, response_text(response)));
      end
      for (int l = 0; l < NUM_LAYERS; l++) begin
        for (int w = 0; w < TABLE_WORDS; w++) begin
          if (!full && !geometry_bin_used(w)) continue;
          table_write(2 + l, w, geometry_value(w, l), response);
          if (response != RESP_OKAY)
            mismatch($sformatf("write of GEOMETRY_%0d[%0d] answered %s", l, w, response_text(response)));
        end
      end
      $display("INFO cycle %0d: tables loaded", cycle);
    endtask

    static function automatic logic [31:0] random_layer_value(bit narrow);
      int phi_scale = narrow ? random_range(2, 6) : random_range(8, 64);
      int z_scale = random_range(40, 64);
      int z_half = narrow ? random_range(2, 8) : random_range(4, 120);
      return {8'h0, z_half[7:0], z_scale[7:0], phi_scale[7:0]};
    endfunction

    // Registers of an ordinary run
    static task automatic configure(input bit sides, input bit narrow, input int timeout, input int et_min, input int quality_min);
      register_write(ADDR_CUTS, {10'h0, quality_min[5:0], 4'h0, et_min[11:0]});
      register_write(ADDR_SHARE_WINDOW, {5'h0, window_east[10:0], 5'h0, window_west[10:0]});
      register_write(ADDR_SHARE_TIMEOUT, timeout);
      for (int l = 0; l < NUM_LAYERS; l++) register_write(ADDR_LAYER + 4 * l, random_layer_value(narrow));
      register_write(ADDR_CONTROL, sides ? 32'h3 : 32'h0);
      for (int s = 0; s < 2; s++) neighbour_active[s] = sides;
    endtask

    static function automatic cluster_t random_cluster(int edge_percent, int phi_low = 0, int phi_high = 4095);
      int roll = $urandom_range(99);
      int et;
      int eta;
      int phi;
      if (roll < 8) et = random_range(1, 7);
      else if (roll < 18) et = random_range(8, 63);
      else if (roll < 80) et = random_range(64, 400);
      else et = random_range(400, 1023);
      eta = ($urandom_range(19) == 0) ? (($urandom_range(1) == 1) ? random_range(0, 255) : random_range(768, 1023))
                                       : random_range(256, 767);
      if ($urandom_range(99) < edge_percent) begin
        if ($urandom_range(1) == 0) phi = random_range(0, window_west + 60);
        else phi = random_range(4035 - window_east, 4095);
      end else phi = random_range(phi_low, phi_high);
      return make_cluster(et, eta, clamp(phi, 0, 4095), int'($urandom_range(63)));
    endfunction

    static function automatic cluster_t empty_word();
      return make_cluster(0, int'($urandom_range(1023)), int'($urandom_range(4095)), int'($urandom_range(63)));
    endfunction

    // Cluster that a neighbour forwards to this sector, in the neighbour's frame
    static function automatic cluster_t neighbour_cluster(int side);
      int phi = (side == SIDE_WEST) ? random_range(3600, 4095) : random_range(0, 495);
      int et = ($urandom_range(4) == 0) ? random_range(400, 1023) : random_range(8, 400);
      int eta = ($urandom_range(19) == 0) ? random_range(0, 63) : random_range(256, 767);
      return make_cluster(et, eta, phi, int'($urandom_range(63)));
    endfunction

    static function automatic event_plan_t default_plan();
      event_plan_t p;
      p.own_clusters = 18;
      p.length = 0;
      p.gap = 0;
      p.tag = -1;
      p.edge_percent = 25;
      p.phi_low = 0;
      p.phi_high = 4095;
      p.measured = 1'b0;
      for (int s = 0; s < 2; s++) begin
        p.neighbour_clusters[s] = 18;
        p.forwarded[s] = -1;
        p.end_offset[s] = -1;
        p.end_only[s] = 1'b0;
        p.skip[s] = 1'b0;
      end
      return p;
    endfunction

    // Queue an event's own words and its share expectations
    static function automatic bench_event submit_own(cluster_queue_t own, int tag, int gap, string label);
      bench_event ev;
      cuts_t cuts;
      if (tag < 0) tag = tag_next;
      tag = tag % TAG_MODULO;
      tag_next = (tag + 1) % TAG_MODULO;
      ev = new(tag);
      ev.label = label;
      ev.own = own;
      ev.variants.push_back(current_variant("settings"));
      cuts = ev.variants[0].cuts;
      foreach (own[i]) begin
        own_send item = new();
        item.word = own[i];
        item.tag = tag;
        item.last = (i == own.size() - 1);
        item.gap = (i == 0) ? gap : 0;
        item.owner = ev;
        item.index = i;
        own_queue.push_back(item);
      end
      for (int s = 0; s < 2; s++) begin
        int last_index = own.size() - 1;
        if (!side_on(s)) continue;
        for (int i = 0; i <= last_index; i++) begin
          if (forwards(own[i], cuts, side_source(s))) begin
            share_expect e = new();
            e.word = share_word(own[i], tag, i == last_index, 1'b0);
            e.owner = ev;
            e.own_index = i;
            e.optional = 1'b0;
            share_expected[s].push_back(e);
          end
        end
        if (!forwards(own[last_index], cuts, side_source(s))) begin
          share_expect e = new();
          e.word = share_word(cluster_t'(0), tag, 1'b1, 1'b1);
          e.owner = ev;
          e.own_index = last_index;
          e.optional = 1'b0;
          share_expected[s].push_back(e);
        end
      end
      all_events.push_back(ev);
      return ev;
    endfunction

    // Queue one word from a neighbour
    static function automatic void submit_share(int side, bench_event owner, cluster_t c, bit last, bit end_flag, int offset,
                                         bench_event anchor = null, int absolute_edge = -1);
      share_send item = new();
      item.side = side;
      item.word = share_word(c, owner.tag, last, end_flag);
      item.owner = owner;
      item.cluster_index = end_flag ? -1 : owner.shared[side].size();
      item.anchor = (anchor == null) ? owner : anchor;
      item.offset = offset;
      item.absolute_edge = absolute_edge;
      item.dropped = 1'b0;
      if (!end_flag) owner.shared[side].push_back(c);
      share_queue[side].push_back(item);
    endfunction

    // Random event at this sector and its neighbours, each stream padded to the same length with empty words
    static function automatic bench_event build_event(event_plan_t plan);
      cluster_queue_t own;
      bench_event ev;
      int length = plan.length;
      int positions[$];
      if (length < plan.own_clusters) length = plan.own_clusters;
      if (length < 1) length = 1;
      for (int i = 0; i < length; i++) positions.push_back(i);
      positions.shuffle();
      for (int i = 0; i < length; i++) own.push_back(empty_word());
      for (int i = 0; i < plan.own_clusters; i++) begin
        cluster_t c = random_cluster(plan.edge_percent, plan.phi_low, plan.phi_high);
        if (c.et == 0) c.et = 1;
        own[positions[i]] = c;
      end
      ev = submit_own(own, plan.tag, plan.gap, "random");
      ev.measured = plan.measured;

      // Neighbours
      for (int s = 0; s < 2; s++) begin
        int side_length;
        int forwarded;
        int chosen[$];
        bit last_forwarded;
        if (!neighbour_active[s] || plan.skip[s]) continue;
        ev.neighbour_size[s] = plan.neighbour_clusters[s];
        ev.sends_to_us[s] = side_on(s);
        side_length = (plan.length > plan.neighbour_clusters[s]) ? plan.length : plan.neighbour_clusters[s];
        if (side_length < 1) side_length = 1;
        forwarded = (plan.forwarded[s] >= 0) ? plan.forwarded[s] : random_range(0, 3);
        if (forwarded > plan.neighbour_clusters[s]) forwarded = plan.neighbour_clusters[s];
        if (plan.end_only[s]) forwarded = 0;
        positions.delete();
        for (int i = 0; i < side_length; i++) positions.push_back(i);
        positions.shuffle();
        for (int i = 0; i < forwarded; i++) chosen.push_back(positions[i]);
        chosen.sort();
        last_forwarded = (chosen.size() > 0 && chosen[chosen.size()-1] == side_length - 1);
        foreach (chosen[i]) begin
          int offset = chosen[i] + 4;
          bit last = (chosen[i] == side_length - 1);
          if (last && plan.end_offset[s] >= 0) offset = plan.end_offset[s];
          submit_share(s, ev, neighbour_cluster(s), last, 1'b0, offset);
        end
        if (!last_forwarded) begin
          int offset = (plan.end_offset[s] >= 0) ? plan.end_offset[s] : side_length - 1 + 4;
          submit_share(s, ev, cluster_t'(0), 1'b1, 1'b1, offset);
        end
      end
      return ev;
    endfunction

    static function automatic bit share_outputs_pending();
      for (int s = 0; s < 2; s++) begin
        foreach (share_expected[s][i]) if (!share_expected[s][i].optional) return 1'b1;
      end
      return 1'b0;
    endfunction

    static function automatic bit traffic_pending();
      if (own_queue.size() > 0 || own_current != null) return 1'b1;
      for (int s = 0; s < 2; s++) if (share_queue[s].size() > 0 || share_current[s] != null) return 1'b1;
      if (request_queue.size() > 0 || scoreboard.size() > 0) return 1'b1;
      for (int l = 0; l < NUM_LAYERS; l++) if (answer_queue[l].size() > 0 || answer_current[l] != null) return 1'b1;
      return share_outputs_pending();
    endfunction

    // Wait until every word is sent, every event retired and every share word taken
    static task automatic drain(input int limit = 30000);
      int waited = 0;
      while (traffic_pending()) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          mismatch($sformatf("traffic did not drain: %0d own words, %0d %0d share words, %0d events without requests, %0d without retire, share outputs pending %0b",
                             own_queue.size() + (own_current != null), share_queue[0].size(), share_queue[1].size(),
                             request_queue.size(), scoreboard.size(), share_outputs_pending()));
          if (request_queue.size() > 0)
            $display("INFO oldest event without requests: tag %0d, last own word at edge %0d", request_queue[0].tag,
                     request_queue[0].last_edge);
          if (scoreboard.size() > 0) $display("INFO oldest event without retire: tag %0d", scoreboard[0].tag);
          own_queue.delete();
          own_current = null;
          for (int s = 0; s < 2; s++) begin
            share_queue[s].delete();
            share_current[s] = null;
            share_expected[s].delete();
          end
          request_queue.delete();
          scoreboard.delete();
          for (int l = 0; l < NUM_LAYERS; l++) begin
            answer_queue[l].delete();
            answer_current[l] = null;
          end
          break;
        end
      end
      for (int s = 0; s < 2; s++) share_expected[s].delete();
      repeat (8) @(negedge clk);
    endtask

    static task automatic wait_cycles(input int n);
      repeat (n) @(negedge clk);
    endtask

    // Wait until the own stream has sent everything queued so far
    static task automatic wait_input_done(input int limit = 40000);
      int waited = 0;
      while (own_queue.size() > 0 || own_current != null) begin
        @(negedge clk);
        waited++;
        if (waited == limit) begin
          mismatch($sformatf("own words not taken: %0d left, clu_ready %0b", own_queue.size(), clu_ready));
          own_queue.delete();
          own_current = null;
        end
      end
    endtask

    static task automatic wait_event_closed(input bench_event ev, input int limit = 3000);
      int waited = 0;
      while (ev.request_edges[0] < 0 && !ev.lost && waited < limit) begin
        @(negedge clk);
        waited++;
      end
    endtask

    // Pulse rst_n for a number of clk cycles and wait for its release
    static task automatic clk_reset(input int length);
      clk_reset_request = length;
      @(negedge clk);
      while (!rst_n || clk_reset_request > 0) @(negedge clk);
    endtask

    // Pulse aresetn for a number of aclk cycles; the register model returns to its reset values
    static task automatic aclk_reset(input int aclk_cycles);
      aclk_reset_request = aclk_cycles;
      @(negedge clk);
      while (!aresetn || aclk_reset_request > 0) @(negedge clk);
    endtask

    static function automatic void aclk_reset_begin();
      aresetn = 1'b0;
      aclk_reset_fall = cycle;
      aclk_reset_rise = -1;
      aclk_reset_generation++;
      for (int s = 0; s < 2; s++) if (side_on(s)) side_disabled(s);
      for (int a = ADDR_CONTROL; a <= ADDR_ANSWER_TIMEOUT; a += 4)
        record_change(cycle, cycle + 8, a, register_reset_value(a));
      reset_register_model();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      $display("INFO cycle %0d: aresetn asserted for %0d aclk cycles", cycle, aclk_reset_count / 2);
    endfunction

    static function automatic void aclk_reset_end();
      aresetn = 1'b1;
      aclk_reset_rise = cycle;

      // The lanes keep their copies while the aclk domain is in reset and copy the reset values after it
      for (int l = 0; l < NUM_LAYERS; l++) record_change(cycle, cycle + 8, ADDR_LAYER + 4 * l, 32'h0);
    endfunction

    // Drive every input to its idle value
    static function automatic void idle_inputs();
      clu_valid = 1'b0;
      clu_et = '0;
      clu_eta = '0;
      clu_phi = '0;
      clu_quality = '0;
      clu_tag = '0;
      clu_last = 1'b0;
      ret_ready = 1'b0;
      req_ready = 1'b0;
      ans_valid = '0;
      ans_tag = '0;
      ans_error = '0;
      for (int s = 0; s < 2; s++) begin
        share_out_ready[s] = 1'b0;
        share_in_valid[s] = 1'b0;
        share_in_data[s] = '0;
      end
      s_axi_awaddr = '0;
      s_axi_awvalid = 1'b0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_araddr = '0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
    endfunction

    // Both resets from the start of simulation, then released
    static task automatic start_up(input bit reset_at_start);
      rst_n = reset_at_start ? 1'b0 : 1'b1;
      aresetn = reset_at_start ? 1'b0 : 1'b1;
      if (reset_at_start) begin
        clk_reset_fall = 0;
        aclk_reset_fall = 0;
        engine_running = 1'b1;
        repeat (12) @(negedge clk);
        aresetn = 1'b1;
        aclk_reset_rise = cycle;
        rst_n = 1'b1;
        clk_reset_rise = cycle;
        repeat (8) @(negedge clk);
      end
    endtask

    static task automatic finish_run();
      drain();
      check_counters();
      $display("INFO %s: %0d events, %0d requests checked (%0d with module bits), %0d mismatches", test_name,
               all_events.size(), requests_checked, requests_with_bits, errors);
      begin
        int exact = 0;
        foreach (all_events[i]) if (all_events[i].timing_checked) exact++;
        $display("INFO close edges held to both bounds: %0d events", exact);
      end
      $display("INFO worst AXI response %0d aclk cycles, tables %0d", axi_response_worst, axi_table_response_worst);
      finished = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // End a run that hangs
    static task automatic watchdog();
      watchdog_cycles = 400000;
      if ($value$plusargs("watchdog=%d", watchdog_cycles)) ;
      wait (cycle >= watchdog_cycles);
      if (!finished) begin
        $display("MISMATCH cycle %0d: watchdog expired in test %s", cycle, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endtask

    static function automatic int workload_size();
      int roll = $urandom_range(99);
      if (roll < 70) return random_range(16, 22);
      if (roll < 85) return random_range(1, 15);
      return random_range(23, 40);
    endfunction

    // Spread an event's own words into bursts on clu_valid
    static function automatic void make_bursts(bench_event ev, int percent, int longest);
      foreach (own_queue[i]) begin
        if (own_queue[i].owner == ev && own_queue[i].index > 0 && $urandom_range(99) < percent)
          own_queue[i].gap = random_range(1, longest);
      end
    endfunction

    static function automatic cluster_queue_t padded(cluster_queue_t clusters, int length);
      cluster_queue_t words = clusters;
      while (words.size() < length) words.push_back(empty_word());
      return words;
    endfunction

    // Event with given clusters; each neighbour's clusters at the aligned edges, its word with last at the end
    static function automatic bench_event explicit_event(cluster_queue_t own, cluster_queue_t west, cluster_queue_t east,
                                                  int gap, string label);
      bench_event ev = submit_own(own, -1, gap, label);
      cluster_queue_t side_clusters[2];
      side_clusters[SIDE_WEST] = west;
      side_clusters[SIDE_EAST] = east;
      for (int s = 0; s < 2; s++) begin
        if (!neighbour_active[s]) continue;
        ev.neighbour_size[s] = side_clusters[s].size();
        ev.sends_to_us[s] = side_on(s);
        foreach (side_clusters[s][i]) submit_share(s, ev, side_clusters[s][i], 1'b0, 1'b0, 4 + i);
        submit_share(s, ev, cluster_t'(0), 1'b1, 1'b1, own.size() - 1 + 4);
      end
      return ev;
    endfunction

    static task automatic idle_stretch();
      real idle_start_ns;
      real idle_end_ns;
      wait_cycles(50);
      idle_start_ns = $realtime;
      $display("INFO cycle %0d: idle stretch of 2100 cycles", cycle);
      wait_cycles(2100);
      idle_end_ns = $realtime;
      $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    endtask

    // Run 1: sustained workload
    static task automatic test_workload();
      int count = 160;
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);
      check_clu_ready = 1'b1;
      measuring = 1'b1;
      $display("INFO cycle %0d: %0d events with both share sides enabled", cycle, count);
      for (int k = 0; k < count; k++) begin
        event_plan_t plan = default_plan();
        int length;
        plan.own_clusters = workload_size();
        plan.neighbour_clusters[SIDE_WEST] = workload_size();
        plan.neighbour_clusters[SIDE_EAST] = workload_size();
        length = 22;
        if (plan.own_clusters > length) length = plan.own_clusters;
        for (int s = 0; s < 2; s++) if (plan.neighbour_clusters[s] > length) length = plan.neighbour_clusters[s];
        plan.length = length;
        plan.measured = (k >= 2 && k < count - 2);
        if (plan.measured) begin
          measured_sum += length;
          measured_events++;
        end
        void'(build_event(plan));
      end
      wait_input_done();
      drain();
      check_clu_ready = 1'b0;
      $display("FIGURE share_latency_cycles %0d", share_latency_max);
      $display("FIGURE request_latency_cycles %0d", request_latency_max);
      $display("FIGURE busy_start_ns %0.1f", busy_start_ns);
      $display("FIGURE busy_end_ns %0.1f", busy_end_ns);
      if (share_latency_max > 4) mismatch($sformatf("share latency %0d edges, bound 4", share_latency_max));
      if (measuring) mismatch("throughput window never closed");
      idle_stretch();
      finish_run();
    endtask

    // Run 2: random backpressure on every output
    static task automatic test_backpressure();
      bit traffic_done = 1'b0;
      configure(1'b1, 1'b1, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);
      req_ready_percent = 60;
      ret_ready_percent = 50;
      share_ready_percent[SIDE_WEST] = 75;
      share_ready_percent[SIDE_EAST] = 70;
      bready_percent = 50;
      rready_percent = 50;
      answer_delay_low = 0;
      answer_delay_high = 12;
      $display("INFO cycle %0d: 90 events under backpressure", cycle);
      for (int k = 0; k < 90; k++) begin
        event_plan_t plan = default_plan();
        bench_event ev;
        plan.own_clusters = workload_size();
        plan.neighbour_clusters[SIDE_WEST] = workload_size();
        plan.neighbour_clusters[SIDE_EAST] = workload_size();
        plan.length = random_range(plan.own_clusters, plan.own_clusters + 6);
        plan.gap = ($urandom_range(3) == 0) ? random_range(1, 30) : 0;
        plan.edge_percent = 40;
        ev = build_event(plan);
        make_bursts(ev, 20, 4);
      end
      fork
        begin
          wait_input_done();
          drain();
          traffic_done = 1'b1;
        end
        begin
          while (!traffic_done) begin
            register_check(ADDR_CONTROL);
            register_check(ADDR_STATUS);
            register_check(ADDR_LAYER + 4 * int'($urandom_range(NUM_LAYERS - 1)));
            table_check(0, int'($urandom_range(255)));
            wait_cycles(random_range(5, 60));
          end
        end
      join

      // Reset rst_n around one event with seeds, then hold requests back.
      // One event between two resets leaves state that alternates per event at its odd value, and masks that wait
      // behind held requests show whether the second reset cleared it.
      $display("INFO cycle %0d: rst_n around one event, then events with requests held back", cycle);
      clk_reset(8);
      begin
        cluster_queue_t own;
        cluster_queue_t none;
        for (int i = 0; i < 4; i++) own.push_back(make_cluster(random_range(100, 600), random_range(300, 700),
                                                               random_range(600, 3400), random_range(10, 63)));
        void'(explicit_event(padded(own, 20), none, none, 0, "between resets"));
      end
      wait_input_done();
      drain();
      clk_reset(8);
      req_ready_percent = 20;
      for (int k = 0; k < 16; k++) begin
        event_plan_t plan = default_plan();
        plan.own_clusters = random_range(4, 20);
        plan.length = 20;
        void'(build_event(plan));
      end
      wait_input_done();
      drain();

      req_ready_percent = 100;
      ret_ready_percent = 100;
      share_ready_percent[SIDE_WEST] = 100;
      share_ready_percent[SIDE_EAST] = 100;
      finish_run();
    endtask

    // Run 3: sharing cases of the design review
    static task automatic test_share();
      bench_event ev;
      bench_event late;
      bench_event followers[$];
      cluster_queue_t own;
      cluster_queue_t west;
      cluster_queue_t east;
      event_plan_t plan;
      configure(1'b1, 1'b0, 16, 8, 6);
      load_tables(1'b0);

      // Unequal sizes, every stream padded to the largest
      $display("INFO cycle %0d: neighbour with 40 clusters against 1, ends aligned", cycle);

      // First event after rst_n: 39 empty words before the own cluster, so the neighbour's words arrive before it
      own.delete();
      for (int i = 0; i < 39; i++) own.push_back(empty_word());
      own.push_back(make_cluster(150, 500, 2000, 40));
      ev = submit_own(own, -1, 0, "empty words first");
      ev.neighbour_size[SIDE_WEST] = 40;
      ev.sends_to_us[SIDE_WEST] = 1'b1;
      ev.neighbour_size[SIDE_EAST] = 1;
      ev.sends_to_us[SIDE_EAST] = 1'b1;
      submit_share(SIDE_WEST, ev, neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 14);
      submit_share(SIDE_WEST, ev, neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 24);
      submit_share(SIDE_WEST, ev, neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 34);
      submit_share(SIDE_WEST, ev, cluster_t'(0), 1'b1, 1'b1, 43);
      submit_share(SIDE_EAST, ev, cluster_t'(0), 1'b1, 1'b1, 43);
      followers.push_back(ev);
      plan = default_plan();
      plan.own_clusters = 1;
      plan.length = 40;
      plan.neighbour_clusters[SIDE_WEST] = 40;
      plan.neighbour_clusters[SIDE_EAST] = 1;
      plan.forwarded[SIDE_WEST] = 3;
      ev = build_event(plan);
      followers.push_back(ev);
      plan.neighbour_clusters[SIDE_WEST] = 1;
      plan.neighbour_clusters[SIDE_EAST] = 40;
      plan.forwarded[SIDE_WEST] = -1;
      plan.forwarded[SIDE_EAST] = 3;
      followers.push_back(build_event(plan));
      wait_input_done();
      drain();
      foreach (followers[i])
        if (followers[i].latency > 29)
          mismatch($sformatf("event tag %0d: first request %0d edges after edge 0, bound 29", followers[i].tag,
                             followers[i].latency));
      followers.delete();

      // Own single word at the start against a west neighbour of 40 clusters: a short share timeout closes
      // without the neighbour's later clusters, the reset value waits for all of them
      for (int pass = 0; pass < 2; pass++) begin
        register_write(ADDR_SHARE_TIMEOUT, (pass == 0) ? 16 : SHARE_TIMEOUT_RESET);
        $display("INFO cycle %0d: own single word against a west neighbour of 40 clusters, share timeout %0d", cycle,
                 share_timeout());
        own.delete();
        own.push_back(random_cluster(0, 1000, 3000));
        if (own[0].et < 16) own[0].et = 100;
        ev = submit_own(own, -1, 0, "one against forty");
        ev.neighbour_size[SIDE_WEST] = 40;
        ev.sends_to_us[SIDE_WEST] = 1'b1;
        ev.neighbour_size[SIDE_EAST] = 1;
        ev.sends_to_us[SIDE_EAST] = 1'b1;
        submit_share(SIDE_WEST, ev, neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 4);
        submit_share(SIDE_WEST, ev, neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 6);
        submit_share(SIDE_WEST, ev, neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 8);
        submit_share(SIDE_WEST, ev, neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 36);
        submit_share(SIDE_WEST, ev, neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 40);
        submit_share(SIDE_WEST, ev, cluster_t'(0), 1'b1, 1'b1, 43);
        submit_share(SIDE_EAST, ev, cluster_t'(0), 1'b1, 1'b1, 4);
        wait_input_done();
        drain();
        if (pass == 1 && ev.latency > 29)
          mismatch($sformatf("event tag %0d: first request %0d edges after the neighbour's last word, bound 29",
                             ev.tag, ev.latency));
      end
      register_write(ADDR_SHARE_TIMEOUT, 16);

      // One late neighbour, then aligned events at the full rate
      $display("INFO cycle %0d: late west neighbour followed by 14 aligned events", cycle);
      plan = default_plan();
      plan.own_clusters = 18;
      plan.length = 22;
      plan.end_only[SIDE_WEST] = 1'b1;
      plan.end_offset[SIDE_WEST] = 22 + share_timeout();
      late = build_event(plan);
      followers.delete();
      for (int k = 0; k < 14; k++) begin
        plan = default_plan();
        plan.own_clusters = random_range(14, 22);
        plan.length = 22;
        plan.neighbour_clusters[SIDE_WEST] = random_range(14, 22);
        plan.neighbour_clusters[SIDE_EAST] = random_range(14, 22);
        followers.push_back(build_event(plan));
      end
      wait_input_done();
      drain();
      foreach (followers[i]) begin
        $display("INFO event %0d after the late one: first request %0d edges after edge 0", i + 1, followers[i].latency);
        if (i >= 7 && followers[i].latency > 29)
          mismatch($sformatf("event %0d after the late one still at %0d edges, bound 29", i + 1, followers[i].latency));
      end

      // Narrow roads make each seed visible in the masks
      for (int l = 0; l < NUM_LAYERS; l++) register_write(ADDR_LAYER + 4 * l, random_layer_value(1'b1));

      // A shared cluster that ranks 17th at the receiver, then one that ranks among the 16
      $display("INFO cycle %0d: shared cluster ranked 17th, then 15th", cycle);
      for (int variant = 0; variant < 2; variant++) begin
        own.delete();
        west.delete();
        east.delete();
        for (int i = 0; i < 16; i++) own.push_back(make_cluster(200 + i, 500, 2000 + 10 * i, 63));
        west.push_back(make_cluster((variant == 0) ? 150 : 215, 300, 4080, 20));
        void'(explicit_event(padded(own, 22), west, east, 0, "rank"));
      end

      // Ties on E_T across sources
      $display("INFO cycle %0d: ties on E_T across own, west and east", cycle);
      for (int variant = 0; variant < 4; variant++) begin
        int high = 14 - ((variant == 3) ? 1 : 0);
        int low = (variant == 0) ? 2 : (variant == 1) ? 1 : 0;
        own.delete();
        west.delete();
        east.delete();
        for (int i = 0; i < high; i++) own.push_back(make_cluster(300, 500, 2000 + 10 * i, 63));
        for (int i = 0; i < low; i++) own.push_back(make_cluster(100, 260 + 100 * i, 1000 + 100 * i, 63));
        west.push_back(make_cluster(100, 300, 4000, 9));
        west.push_back(make_cluster(100, 700, 4050, 9));
        east.push_back(make_cluster(100, 400, 50, 9));
        east.push_back(make_cluster(100, 600, 100, 9));
        void'(explicit_event(padded(own, 22), west, east, 0, "tie"));
      end

      // Windows wholly or partly outside the sector
      $display("INFO cycle %0d: shared windows outside the sector", cycle);
      own.delete();
      west.delete();
      east.delete();
      for (int i = 0; i < 3; i++) own.push_back(make_cluster(120, 500, 1800 + 100 * i, 63));
      west.push_back(make_cluster(900, 400, 2000, 9));
      west.push_back(make_cluster(800, 450, 4090, 9));
      east.push_back(make_cluster(900, 500, 3000, 9));
      east.push_back(make_cluster(800, 550, 4, 9));
      void'(explicit_event(padded(own, 22), west, east, 0, "outside"));
      wait_input_done();
      finish_run();
    endtask

    // Run 4: late, missing, stale and early share words
    static task automatic test_share_timeout();
      int timeout = 16;
      int lateness[$];
      bench_event ev;
      bench_event history[$];
      event_plan_t plan;
      configure(1'b1, 1'b1, timeout, 8, 6);
      load_tables(1'b0);
      lateness = '{1, timeout - 1, timeout, timeout + 1, timeout + 20};

      // End words late by d edges after the last own word reaches the sorter
      for (int side = 0; side < 2; side++) begin
        foreach (lateness[i]) begin
          if (side == SIDE_EAST && lateness[i] != timeout && lateness[i] != timeout + 1) continue;
          plan = default_plan();
          plan.own_clusters = 16;
          plan.length = 22;
          plan.gap = 60;
          plan.end_only[side] = 1'b1;
          plan.end_offset[side] = 22 + lateness[i];
          ev = build_event(plan);
          $display("INFO cycle %0d: %s end word late by %0d, tag %0d", cycle, side_name(side), lateness[i], ev.tag);
          history.push_back(ev);
        end
      end

      // A neighbour that skips an event
      plan = default_plan();
      plan.length = 22;
      plan.gap = 60;
      plan.skip[SIDE_WEST] = 1'b1;
      history.push_back(build_event(plan));
      plan.skip[SIDE_WEST] = 1'b0;
      history.push_back(build_event(plan));
      wait_input_done();
      drain();

      // Words behind the open tag, then an ordinary event that must not be blocked
      $display("INFO cycle %0d: share words of old events", cycle);
      submit_share(SIDE_WEST, history[history.size()-3], neighbour_cluster(SIDE_WEST), 1'b0, 1'b0, 0, null, cycle + 2);
      submit_share(SIDE_EAST, history[history.size()-2], cluster_t'(0), 1'b1, 1'b1, 0, null, cycle + 3);
      submit_share(SIDE_WEST, history[history.size()-1], cluster_t'(0), 1'b1, 1'b1, 0, null, cycle + 4);
      plan = default_plan();
      plan.length = 22;
      plan.gap = 10;
      ev = build_event(plan);
      wait_input_done();
      drain();

      // Share words ahead of the own words of their event
      $display("INFO cycle %0d: share words before the own words of their event", cycle);
      for (int k = 0; k < 3; k++) begin
        cluster_queue_t own;
        for (int i = 0; i < 18; i++) own.push_back(random_cluster(25));
        ev = submit_own(padded(own, 22), -1, 40, "early shares");
        for (int s = 0; s < 2; s++) begin
          ev.neighbour_size[s] = 18;
          ev.sends_to_us[s] = 1'b1;
          for (int i = 0; i < 2; i++) submit_share(s, ev, neighbour_cluster(s), 1'b0, 1'b0, 0, null, cycle + 3 + i);
          submit_share(s, ev, cluster_t'(0), 1'b1, 1'b1, 0, null, cycle + 6 + 2 * k);
        end
        wait_input_done();
        drain();
      end
      finish_run();
    endtask

    static function automatic void expect_optional(bench_event ev, int side);
      cuts_t cuts = ev.variants[0].cuts;
      int last_index = ev.own.size() - 1;
      for (int i = 0; i <= last_index; i++) begin
        if (forwards(ev.own[i], cuts, side_source(side))) begin
          share_expect e = new();
          e.word = share_word(ev.own[i], ev.tag, i == last_index, 1'b0);
          e.owner = ev;
          e.own_index = i;
          e.optional = 1'b1;
          share_expected[side].push_back(e);
        end
      end
      if (!forwards(ev.own[last_index], cuts, side_source(side))) begin
        share_expect e = new();
        e.word = share_word(cluster_t'(0), ev.tag, 1'b1, 1'b1);
        e.owner = ev;
        e.own_index = last_index;
        e.optional = 1'b1;
        share_expected[side].push_back(e);
      end
    endfunction

    // Run 5: share outputs that stall, a row end and enable changes
    static task automatic test_share_stall();
      bench_event ev;
      event_plan_t plan;
      int start;
      window_west = 900;
      window_east = 900;
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);

      // Ready low for 10 cycles in mid-event
      $display("INFO cycle %0d: west ready low for 10 cycles", cycle);
      for (int k = 0; k < 6; k++) begin
        plan = default_plan();
        plan.length = 22;
        plan.edge_percent = 70;
        void'(build_event(plan));
      end
      while (!shw_out_valid) @(negedge clk);
      share_ready_low[SIDE_WEST] = 1'b1;
      wait_cycles(10);
      share_ready_low[SIDE_WEST] = 1'b0;
      wait_input_done();
      drain();

      // Ready low for 10,000 cycles while events go on
      $display("INFO cycle %0d: east ready low for 10000 cycles", cycle);
      for (int k = 0; k < 4; k++) begin
        plan = default_plan();
        plan.length = 22;
        plan.edge_percent = 70;
        void'(build_event(plan));
      end
      while (!she_out_valid) @(negedge clk);
      share_ready_low[SIDE_EAST] = 1'b1;
      start = cycle;
      while (cycle < start + 10000) begin
        plan = default_plan();
        plan.length = 22;
        plan.gap = random_range(20, 90);
        plan.edge_percent = 60;
        void'(build_event(plan));
        wait_input_done();
      end
      share_ready_low[SIDE_EAST] = 1'b0;
      $display("INFO cycle %0d: east ready high again", cycle);
      wait_input_done();
      drain();

      // Row end: west disabled with its ready tied low
      $display("INFO cycle %0d: west side disabled with ready tied low", cycle);
      register_write(ADDR_CONTROL, 32'h2);
      neighbour_active[SIDE_WEST] = 1'b0;
      share_ready_low[SIDE_WEST] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        plan = default_plan();
        plan.length = 22;
        plan.edge_percent = 70;
        void'(build_event(plan));
      end
      wait_input_done();
      drain();
      share_ready_low[SIDE_WEST] = 1'b0;

      // Disable east in mid-event, enable it again between events
      $display("INFO cycle %0d: east disabled in mid-event", cycle);
      plan = default_plan();
      plan.own_clusters = 22;
      plan.length = 40;
      plan.edge_percent = 90;
      plan.end_only[SIDE_EAST] = 1'b1;
      ev = build_event(plan);
      make_bursts(ev, 50, 3);
      while (ev.first_edge < 0 || cycle < ev.first_edge + 8) @(negedge clk);
      register_write(ADDR_CONTROL, 32'h0);
      wait_input_done();
      drain();
      register_write(ADDR_CONTROL, 32'h2);
      for (int k = 0; k < 3; k++) begin
        plan = default_plan();
        plan.length = 22;
        plan.edge_percent = 70;
        void'(build_event(plan));
      end
      wait_input_done();
      drain();

      // Enable west in mid-event
      $display("INFO cycle %0d: west enabled in mid-event", cycle);
      neighbour_active[SIDE_WEST] = 1'b1;
      plan = default_plan();
      plan.own_clusters = 22;
      plan.length = 40;
      plan.edge_percent = 90;
      plan.end_only[SIDE_WEST] = 1'b1;
      plan.skip[SIDE_WEST] = 1'b1;
      ev = build_event(plan);
      make_bursts(ev, 50, 3);
      while (ev.first_edge < 0 || cycle < ev.first_edge + 8) @(negedge clk);
      expect_optional(ev, SIDE_WEST);
      register_write(ADDR_CONTROL, 32'h3);
      wait_input_done();
      drain();
      for (int k = 0; k < 3; k++) begin
        plan = default_plan();
        plan.length = 22;
        plan.edge_percent = 70;
        void'(build_event(plan));
      end
      wait_input_done();
      finish_run();
    endtask

    // Eta whose road ends on an odd z in every layer, or on an even one, so that each bit of the edges matters
    static function automatic int edge_test_eta(bit odd);
      for (int eta = 256; eta < 768; eta += 4) begin
        bit all_match = 1'b1;
        for (int l = 0; l < NUM_LAYERS; l++) begin
          road_t r = road(make_candidate(make_cluster(300, eta, 2000, 63), SOURCE_OWN, 0), layer_constants(layer_value[l]),
                          tables_model.bend[300 >> 4], tables_model.cot[eta >> 2]);
          if (r.z_hi_sat[0] != odd || r.zlo[0] != odd) all_match = 1'b0;
        end
        if (all_match) return eta;
      end
      return 500;
    endfunction

    // Run 6: tables and registers over AXI4-Lite
    static task automatic test_tables();
      int writable[$];
      int read_only[$];
      int unmapped[$];
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      configure(1'b0, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b1);

      // Registers with every byte strobe pattern
      $display("INFO cycle %0d: register writes with byte strobes", cycle);
      writable = '{ADDR_CONTROL, ADDR_CUTS, ADDR_SHARE_WINDOW, ADDR_SHARE_TIMEOUT, ADDR_ANSWER_TIMEOUT};
      for (int l = 0; l < NUM_LAYERS; l++) writable.push_back(ADDR_LAYER + 4 * l);
      foreach (writable[i]) begin
        register_write(writable[i], $urandom());
        register_check(writable[i]);
        for (int strobe = 0; strobe < 16; strobe += 3) begin
          register_write(writable[i], $urandom(), strobe[3:0], random_range(0, 2), random_range(0, 2));
          register_check(writable[i], random_range(0, 2));
        end
      end

      // Read-only registers keep their values when written
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_CLUSTERS_IN, ADDR_EVENTS_CLOSED, ADDR_TAG_ERRORS};
      foreach (read_only[i]) begin
        register_write(read_only[i], 32'hFFFF_FFFF);
        register_check(read_only[i]);
      end
      register_read(ADDR_STATUS, data, response);
      if (response != RESP_OKAY || data[0] != 1'b0 || data[1] != 1'b0)
        mismatch($sformatf("STATUS expected clk domain running and no event open, got %08h %s", data, response_text(response)));

      // Unmapped addresses answer SLVERR and change nothing
      $display("INFO cycle %0d: unmapped addresses", cycle);
      unmapped = '{'h001C, 'h0030, 'h0038, 'h003C, 'h0070, 'h0100, 'h0FFC, 'h1800, 'h1FFC, 'h4000, 'h4FFC, 'h5000,
                   'h57FC, 'h6000, 'h8004,
                   'hFFFC};
      foreach (unmapped[i]) begin
        register_write(unmapped[i], $urandom());
        register_check(unmapped[i]);
      end
      foreach (writable[i]) register_check(writable[i]);
      register_check(ADDR_ID);
      configure(1'b0, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      register_write(ADDR_ANSWER_TIMEOUT, ANSWER_TIMEOUT_RESET);

      // Every table word reads back
      $display("INFO cycle %0d: read back of every table", cycle);
      for (int target = 0; target < 2 + NUM_LAYERS; target++) begin
        for (int w = 0; w < TABLE_WORDS; w++) table_check(target, w);
      end

      // One staging register serves every layer, and a low half alone leaves the SRAM as it was
      $display("INFO cycle %0d: geometry staging", cycle);
      begin
        logic [31:0] low = $urandom();
        logic [31:0] high = $urandom();
        axi_write(geometry_address(0, 5, 0), low, 4'hF, response, done);
        if (response != RESP_OKAY) mismatch("write of a geometry low half not answered OKAY");
        geometry_stage = low;
        table_check(2, 5);
        axi_write(geometry_address(3, 9, 1), high, 4'h3, response, done);
        if (response != RESP_OKAY) mismatch("write of a geometry high half not answered OKAY");
        tables_model.geometry[3][9] = {high, low};
        tables_changed = 1'b1;
        table_check(5, 9);
        table_check(2, 5);
      end

      // A write and a read of one word; the one completed first is taken first, the write on a tie
      $display("INFO cycle %0d: write and read of one word together", cycle);
      for (int k = 0; k < 6; k++) begin
        int w = 7 + k;
        logic [15:0] value = $urandom();
        logic [15:0] old_value = tables_model.bend[w];
        logic [31:0] read_data;
        logic [1:0] read_response;
        bit read_done;
        int write_complete;
        int read_complete;
        fork
          axi_write(bend_address(w), {16'h0, value}, 4'hF, response, done, k % 2, k / 2);
          axi_read(bend_address(w), read_data, read_response, read_done, (k + 1) % 3);
        join
        write_complete = axi_last_complete_edge;
        read_complete = axi_read_complete_edge;
        if (response == RESP_OKAY) begin
          tables_model.bend[w] = value;
          tables_changed = 1'b1;
        end else mismatch("write of BEND not answered OKAY");
        if (!read_done || read_response != RESP_OKAY) mismatch("read of BEND beside a write not answered OKAY");
        else if (read_data[15:0] != ((write_complete <= read_complete) ? value : old_value))
          mismatch($sformatf("BEND[%0d] read with a write: write taken at %0d, read at %0d, got %04h (old %04h new %04h)",
                             w, write_complete, read_complete, read_data[15:0], old_value, value));
      end

      // The same on the cot-theta table, each write followed at once by a read of another COT word
      $display("INFO cycle %0d: write and read of one COT word together", cycle);
      for (int k = 0; k < 6; k++) begin
        int w = 90 + k;
        logic [15:0] value = $urandom();
        logic [15:0] old_value = tables_model.cot[w];
        logic [31:0] read_data;
        logic [1:0] read_response;
        bit read_done;
        int write_complete;
        int read_complete;
        fork
          axi_write(cot_address(w), {16'h0, value}, 4'hF, response, done, k / 2, k % 2);
          axi_read(cot_address(w), read_data, read_response, read_done, (k + 2) % 3);
        join
        write_complete = axi_last_complete_edge;
        read_complete = axi_read_complete_edge;
        if (response == RESP_OKAY) begin
          tables_model.cot[w] = value;
          tables_changed = 1'b1;
        end else mismatch("write of COT not answered OKAY");
        if (!read_done || read_response != RESP_OKAY) mismatch("read of COT beside a write not answered OKAY");
        else if (read_data != {16'h0, ((write_complete <= read_complete) ? value : old_value)})
          mismatch($sformatf("COT[%0d] read with a write: write taken at %0d, read at %0d, got %08h (old %04h new %04h)",
                             w, write_complete, read_complete, read_data, old_value, value));
        table_check(1, 200 + k);
      end

      // A COT word rewritten while single-seed events stream, so that writes land between the seed reads.
      // The slots after the seed carry no cluster and read nothing.
      $display("INFO cycle %0d: COT word rewritten while events stream", cycle);
      begin
        cluster_t c = make_cluster(300, 520, 1500, 63);
        int index = 520 >> 2;
        candidate_t seed_candidate = make_candidate(c, SOURCE_OWN, 0);
        logic [15:0] words[2] = '{16'hF8F8, 16'h0708};
        rb_tables word_tables[2];
        bench_event stream[$];
        int readers[2] = '{0, 0};
        bit masks_differ = 1'b0;
        for (int v = 0; v < 2; v++) begin
          word_tables[v] = tables_model.copy();
          word_tables[v].cot[index] = words[v];
        end
        for (int l = 0; l < NUM_LAYERS; l++) begin
          layer_constants_t constants = layer_constants(layer_value[l]);
          mask_t first_mask = seed_mask(seed_candidate, l, constants, word_tables[0]);
          if (first_mask != seed_mask(seed_candidate, l, constants, word_tables[1])) masks_differ = 1'b1;
        end
        if (!masks_differ) mismatch("bench: the two COT words give the same masks");
        table_write(1, index, {48'h0, words[0]}, response);
        for (int k = 0; k < 40; k++) begin
          cluster_queue_t own;
          bench_event ev;
          event_variant other;
          own.push_back(c);
          ev = submit_own(padded(own, 22), -1, 0, "cot rewrite");
          ev.variants[0].tables = word_tables[0];
          other = copy_variant(ev.variants[0], "second word");
          other.tables = word_tables[1];
          ev.variants.push_back(other);
          stream.push_back(ev);
        end
        for (int k = 0; k < 14; k++) begin
          table_write(1, index, {48'h0, words[(k + 1) % 2]}, response);
          if (response != RESP_OKAY) mismatch("COT write while streaming not answered OKAY");
          table_check(1, index);
          wait_cycles(random_range(0, 30));
        end
        wait_input_done();
        drain();

        // Count the events that used each word
        foreach (stream[i]) begin
          foreach (stream[i].candidates[k]) begin
            if (stream[i].candidates[k].alive) begin
              readers[stream[i].candidates[k].label == "second word"]++;
              break;
            end
          end
        end
        $display("INFO COT rewrite: %0d events used the first word, %0d the second", readers[0], readers[1]);
        if (readers[0] == 0 || readers[1] == 0) mismatch("bench: the streamed events did not use both COT words");
      end

      // A geometry word written in two halves while single-seed events stream
      $display("INFO cycle %0d: geometry word rewritten while events stream", cycle);
      begin
        cluster_t c = make_cluster(300, 500, 1000, 63);
        candidate_t seed_candidate = make_candidate(c, SOURCE_OWN, 0);
        layer_constants_t constants = layer_constants(layer_value[0]);
        road_t r = road(seed_candidate, constants, tables_model.bend[300 >> 4], tables_model.cot[500 >> 2]);
        int address = r.address;
        logic [63:0] first = geometry_word(3, 2, 700, 1100, 900, 1300, 17);
        logic [63:0] second = geometry_word(9, 6, 2250, 2600, 3000, 3500, 99);
        rb_tables first_tables;
        rb_tables second_tables;
        bench_event stream[$];
        mask_t masks[4];
        first_tables = tables_model.copy();
        first_tables.geometry[0][address] = first;
        second_tables = tables_model.copy();
        second_tables.geometry[0][address] = second;
        masks[0] = seed_mask(seed_candidate, 0, constants, first_tables);
        masks[1] = seed_mask(seed_candidate, 0, constants, second_tables);
        second_tables.geometry[0][address] = {first[63:32], second[31:0]};
        masks[2] = seed_mask(seed_candidate, 0, constants, second_tables);
        second_tables.geometry[0][address] = {second[63:32], first[31:0]};
        masks[3] = seed_mask(seed_candidate, 0, constants, second_tables);
        second_tables.geometry[0][address] = second;
        if (masks[2] == masks[0] || masks[2] == masks[1] || masks[3] == masks[0] || masks[3] == masks[1] ||
            masks[0] == masks[1])
          mismatch("bench: the two geometry words do not tell half-written words apart");
        table_write(2, address, first, response);
        for (int k = 0; k < 40; k++) begin
          cluster_queue_t own;
          bench_event ev;
          event_variant other;
          own.push_back(c);
          ev = submit_own(padded(own, 22), -1, 0, "geometry rewrite");
          ev.variants[0].tables = first_tables;
          other = copy_variant(ev.variants[0], "second word");
          other.tables = second_tables;
          ev.variants.push_back(other);
          stream.push_back(ev);
        end
        for (int k = 0; k < 14; k++) begin
          table_write(2, address, (k % 2 == 0) ? second : first, response);
          if (response != RESP_OKAY) mismatch("geometry write while streaming not answered OKAY");
          wait_cycles(random_range(0, 40));
        end
        wait_input_done();
        drain();
      end

      // Table accesses against events of 16 seeds that close every 20 cycles
      $display("INFO cycle %0d: table accesses against streaming events", cycle);
      begin
        bit streaming = 1'b1;
        for (int k = 0; k < 40; k++) begin
          event_plan_t plan = default_plan();
          plan.own_clusters = 16;
          plan.length = 20;
          void'(build_event(plan));
        end
        fork
          begin
            wait_input_done();
            drain();
            streaming = 1'b0;
          end
          begin
            while (streaming) begin
              int target = random_range(0, 1 + NUM_LAYERS);
              int w = random_range(0, 255);
              table_check(target, w);
              if ($urandom_range(3) == 0) begin
                int spare = 16 * random_range(2, 4) + random_range(0, 15);
                table_write(2 + random_range(0, NUM_LAYERS - 1), spare, {$urandom(), $urandom()}, response);
                if (response != RESP_OKAY) mismatch("geometry write while streaming not answered OKAY");
              end
            end
          end
        join
        $display("INFO worst table response while streaming: %0d aclk cycles", axi_table_response_worst);
        for (int l = 0; l < NUM_LAYERS; l++) for (int w = 32; w < 80; w++) table_check(2 + l, w);
      end
      // Window edges on the geometry edges, one count inside and one outside, and clamped ranges
      $display("INFO cycle %0d: window edges on the geometry edges", cycle);
      for (int l = 0; l < NUM_LAYERS; l++) register_write(ADDR_LAYER + 4 * l, {8'h0, 8'd25, 8'(48 + 3 * l), 8'(23 + l)});
      for (int seed_index = 0; seed_index < 3; seed_index++) begin
        cluster_t c = make_cluster(300 + 7 * seed_index, edge_test_eta(seed_index % 2), 2000 + seed_index, 63);
        int lo_offsets[4] = '{0, 1, 256, 257};
        int hi_offsets[4] = '{1, 0, -255, -256};
        int z_lo_offsets[4] = '{0, 1, 512, 513};
        int z_hi_offsets[4] = '{1, 0, -511, -512};
        for (int v = 0; v < 12; v++) begin
          cluster_queue_t own;
          for (int l = 0; l < NUM_LAYERS; l++) begin
            logic [1:0] edge_response;
            layer_constants_t constants = layer_constants(layer_value[l]);
            road_t r = road(make_candidate(c, SOURCE_OWN, 0), constants, tables_model.bend[c.et >> 4],
                            tables_model.cot[c.eta >> 2]);
            int col = (v < 4) ? 7 : (v < 8) ? 0 : 15;
            int row = (v < 4) ? 3 : (v < 8) ? 0 : 7;
            int phi_lo_edge = clamp(r.plo + lo_offsets[(v + l) % 4], 0, 4095);
            int phi_hi_edge = clamp(r.phi_hi_sat + hi_offsets[(v + 2 * l) % 4], 0, 4095);
            int z_lo_edge = clamp(r.zlo + z_lo_offsets[(v / 2 + l) % 4], 0, 4095);
            int z_hi_edge = clamp(r.z_hi_sat + z_hi_offsets[(v / 2 + 3 * l) % 4], 0, 4095);
            table_write(2 + l, r.address, geometry_word(col, row, phi_lo_edge, phi_hi_edge, z_lo_edge, z_hi_edge, v),
                        edge_response);
            if (edge_response != RESP_OKAY) mismatch("geometry write for the edge cases not answered OKAY");
          end
          own.push_back(c);
          void'(submit_own(padded(own, 22), -1, 0, "edges"));
          wait_input_done();
          drain();
        end
      end

      // Single seeds whose half-width lies just above 8192 counts, where the carries into the top bits of the
      // product decide whether the window covers the sector
      $display("INFO cycle %0d: single seeds with the widest windows", cycle);
      begin
        int words[12] = '{42627, 41281, 42620, 43324, 24845, 62213, 41927, 43705, 63496, 12388, 12432, 25750};
        int scales[12] = '{59, 60, 56, 57, 99, 40, 60, 57, 40, 199, 204, 96};
        for (int k = 0; k < 12; k++) begin
          cluster_queue_t own;
          logic [1:0] bend_response;
          table_write(0, 2, {48'h0, 16'(words[k])}, bend_response);
          for (int l = 0; l < NUM_LAYERS; l++)
            register_write(ADDR_LAYER + 4 * l, {8'h0, 8'd20, 8'd48, 8'(scales[k])});
          own.push_back(make_cluster(40, 500, 1800 + 17 * k, 63));
          void'(submit_own(padded(own, 22), -1, 0, "widest windows"));
          wait_input_done();
          drain();
        end
      end
      finish_run();
    endtask

    static function automatic void plan_all(int tag, int mode, int delay);
      for (int l = 0; l < NUM_LAYERS; l++) begin
        plan_mode[tag][l] = mode;
        plan_delay[tag][l] = delay;
        plan_error[tag][l] = $urandom_range(3) == 0;
      end
    endfunction

    static function automatic int next_tag();
      return tag_next;
    endfunction

    static task automatic answer_all(input bench_event ev, input int delay);
      for (int l = 0; l < NUM_LAYERS; l++) queue_answer(l, ev.tag, $urandom_range(1), cycle + delay);
    endtask

    // Run 7: answers and retire
    static task automatic test_answers();
      int timeout = 37;
      bench_event ev;
      bench_event held[$];
      event_plan_t plan;
      configure(1'b0, 1'b1, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);
      register_write(ADDR_ANSWER_TIMEOUT, timeout);
      plan = default_plan();
      plan.length = 22;
      plan.gap = 40;

      // Every answer of one entry in one cycle
      $display("INFO cycle %0d: answer plans", cycle);
      plan_all(next_tag(), 2, 1);
      void'(build_event(plan));

      // An answer on the edge of its request
      plan_all(next_tag(), 0, 2);
      plan_mode[next_tag()][2] = 3;
      void'(build_event(plan));

      // Answers at r + T, recorded, and at r + T + 1, dropped, with every scoreboard entry in use
      drain();
      timeout = 403;
      register_write(ADDR_ANSWER_TIMEOUT, timeout);
      for (int k = 0; k < 18; k++) begin
        int on_time = k % NUM_LAYERS;
        int late = (k + 1 + k / NUM_LAYERS) % NUM_LAYERS;
        plan_all(next_tag(), 0, 3);
        plan_mode[next_tag()][on_time] = 2;
        plan_delay[next_tag()][on_time] = timeout;
        if (late != on_time && k % 3 != 2) begin
          plan_mode[next_tag()][late] = 2;
          plan_delay[next_tag()][late] = timeout + 1;
        end
        plan.gap = 0;
        void'(build_event(plan));
      end
      wait_input_done();
      drain();
      timeout = 37;
      register_write(ADDR_ANSWER_TIMEOUT, timeout);
      plan.gap = 40;

      // A repeated answer, an answer before its request, and one with no entry
      plan_all(next_tag(), 0, 2);
      plan_mode[next_tag()][1] = 4;
      plan_mode[next_tag()][0] = 5;
      void'(build_event(plan));
      queue_answer(NUM_LAYERS - 1, 3000, 1'b0, cycle + 200);
      queue_answer(2, 3001, 1'b1, cycle + 260);
      wait_input_done();
      drain();

      // Requests held back for longer than the answer timeout
      $display("INFO cycle %0d: req_ready low for 120 cycles, eight times", cycle);
      timing_checks = 1'b0;
      for (int k = 0; k < 8; k++) begin
        req_ready_low = 1'b1;
        ev = build_event(plan);
        if (k % 2 == 1) void'(build_event(plan));
        wait_input_done();
        wait_cycles(120);
        req_ready_low = 1'b0;
        drain();
      end

      // Answers after a timeout, then answers on the same ports that are recorded
      $display("INFO cycle %0d: answers after a timeout", cycle);
      plan_all(next_tag(), 1, 0);
      ev = build_event(plan);
      while (!ev.retired) @(negedge clk);
      answer_all(ev, 2);
      void'(build_event(plan));
      wait_input_done();
      drain();

      // Sixteen events without answers fill the scoreboard
      $display("INFO cycle %0d: scoreboard full", cycle);
      register_write(ADDR_ANSWER_TIMEOUT, 3000);
      held.delete();
      for (int k = 0; k < 19; k++) begin
        plan.gap = 0;
        plan_all(next_tag(), 1, 0);
        held.push_back(build_event(plan));
      end
      while (held[15].request_edges[NUM_LAYERS-1] < 0) @(negedge clk);
      wait_cycles(200);
      if (held[16].request_edges[0] >= 0) mismatch("a 17th event closed with 16 entries waiting");
      answer_all(held[0], 1);
      while (!held[0].retired) @(negedge clk);
      while (held[16].request_edges[0] < 0) @(negedge clk);
      if (held[16].request_edges[0] < held[0].retire_edge + 23)
        mismatch($sformatf("17th event's first request at %0d, the oldest retired at %0d", held[16].request_edges[0],
                           held[0].retire_edge));
      for (int k = 1; k < held.size(); k++) begin
        while (held[k].request_edges[NUM_LAYERS-1] < 0) @(negedge clk);
        answer_all(held[k], 1);
      end
      drain();

      // End on a timeout, so that its count is the last one before the counters are read
      register_write(ADDR_ANSWER_TIMEOUT, 29);
      plan_all(next_tag(), 1, 0);
      void'(build_event(plan));
      wait_input_done();
      drain();
      finish_run();
    endtask

    static task automatic stream_events(input int count, input bit sides_end_only, input int phi_low = 0,
                                 input int phi_high = 4095, input int edge_percent = 25);
      for (int k = 0; k < count; k++) begin
        event_plan_t plan = default_plan();
        plan.own_clusters = random_range(10, 22);
        plan.length = 22;
        plan.phi_low = phi_low;
        plan.phi_high = phi_high;
        plan.edge_percent = edge_percent;
        for (int s = 0; s < 2; s++) plan.end_only[s] = sides_end_only;
        void'(build_event(plan));
      end
    endtask

    // Outcome of a table write that a reset may have hit; the model takes what the table holds
    static task automatic settle_table_write(input int target, input int index, input logic [63:0] old_value,
                                      input logic [63:0] value, input logic [1:0] response, input bit done,
                                      input bit okay_allowed, input bit error_allowed);
      logic [63:0] now;
      logic [1:0] read_response;
      table_read(target, index, now, read_response);
      if (read_response != RESP_OKAY) begin
        mismatch($sformatf("read back of %s[%0d] answered %s", target_name(target), index, response_text(read_response)));
        return;
      end
      if (done && response == RESP_OKAY && !okay_allowed)
        mismatch($sformatf("write of %s[%0d] answered OKAY where SLVERR was due", target_name(target), index));
      if (done && response == RESP_SLVERR && !error_allowed)
        mismatch($sformatf("write of %s[%0d] answered SLVERR where OKAY was due", target_name(target), index));
      if (done && response == RESP_OKAY && now != value)
        mismatch($sformatf("%s[%0d] answered OKAY but holds %016h, written %016h", target_name(target), index, now, value));
      else if (now != old_value && now != value)
        mismatch($sformatf("%s[%0d] holds %016h, neither the old %016h nor the written %016h", target_name(target), index,
                           now, old_value, value));
      begin
        string answer = "without response";
        string outcome = "unchanged";
        if (done) answer = response_text(response);
        if (now == value) outcome = "written";
        $display("INFO %s[%0d]: write %s, word %s", target_name(target), index, answer, outcome);
      end
      if (target == 0) tables_model.bend[index] = now[15:0];
      else if (target == 1) tables_model.cot[index] = now[15:0];
      else tables_model.geometry[target - 2][index] = now;
      tables_changed = 1'b1;
    endtask

    // Apply the resets of one domain or both at their minimum lengths
    static task automatic apply_resets(input int domains);
      if (domains == RESETS_CLK) clk_reset(8);
      else if (domains == RESETS_ACLK) aclk_reset(4);
      else both_resets();
    endtask

    // Resets that fall k clk cycles after a table access completes
    static task automatic reset_during_write(input int domains, input int target, input int index, input int offset);
      logic [63:0] old_value = model_table_word(target, index);
      logic [63:0] value = {$urandom(), $urandom()};
      logic [1:0] response = 2'b11;
      bit done = 1'b0;
      int mark = axi_last_complete_edge;
      int complete_edge = -1;
      int fall = -1;
      int rise = -1;
      int address;
      if (target < 2) value[63:16] = '0;
      address = (target == 0) ? bend_address(index) : (target == 1) ? cot_address(index) : geometry_address(target - 2, index, 1);
      if (target >= 2) begin
        axi_write(geometry_address(target - 2, index, 0), value[31:0], 4'hF, response, done);
        geometry_stage = value[31:0];
        mark = axi_last_complete_edge;
      end
      fork
        axi_write(address, (target >= 2) ? value[63:32] : value[31:0], 4'hF, response, done);
        begin
          if (offset < 0) begin
            repeat (-offset) @(negedge clk);
          end else begin
            while (axi_last_complete_edge == mark) @(negedge clk);
            repeat (offset) @(negedge clk);
          end
          fall = cycle;
          apply_resets(domains);
          rise = cycle;
        end
      join
      complete_edge = axi_last_complete_edge;
      if (domains != RESETS_CLK && done && axi_last_response_edge >= fall) done = 1'b0;
      wait_cycles(8);

      // An access to another word first, which a request left over from the reset would disturb
      table_check(1, 240 + index % 16);

      // Completed well inside the reset of the clk domain: SLVERR at once
      settle_table_write(target, index, old_value, value, response, done,
                         !(domains == RESETS_CLK && complete_edge >= fall + 8 && complete_edge <= rise),
                         !(complete_edge > mark && fall > axi_last_response_edge));
    endtask

    static task automatic reset_during_read(input int domains, input int target, input int index, input int offset);
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      int mark = axi_read_complete_edge;
      int address = (target == 0) ? bend_address(index) : (target == 1) ? cot_address(index) : geometry_address(target - 2, index, 0);
      logic [31:0] expected = model_table_word(target, index);
      fork
        axi_read(address, data, response, done);
        begin
          if (offset < 0) begin
            repeat (-offset) @(negedge clk);
          end else begin
            while (axi_read_complete_edge == mark) @(negedge clk);
            repeat (offset) @(negedge clk);
          end
          apply_resets(domains);
        end
      join
      if (done && response == RESP_OKAY && data != expected)
        mismatch($sformatf("read of %s[%0d] hit by a reset returned %08h, holds %08h", target_name(target), index, data,
                           expected));
      if (done && response != RESP_OKAY && response != RESP_SLVERR)
        mismatch($sformatf("read of %s[%0d] hit by a reset answered %s", target_name(target), index, response_text(response)));
      wait_cycles(8);
      table_check(1, 240 + index % 16);
    endtask

    static function automatic int_queue_t all_targets();
      int_queue_t targets;
      for (int t = 0; t < 2 + NUM_LAYERS; t++) targets.push_back(t);
      return targets;
    endfunction

    static task automatic read_back_tables(input int targets[$]);
      foreach (targets[i]) begin
        int before_errors = errors;
        for (int w = 0; w < TABLE_WORDS; w++) table_check(targets[i], w);
        $display("INFO read back of %s: %0d words wrong", target_name(targets[i]), errors - before_errors);
      end
    endtask

    // Run 8: rst_n alone
    static task automatic test_reset_clk();
      logic [31:0] data;
      logic [1:0] response;
      configure(1'b1, 1'b1, SHARE_TIMEOUT_RESET, 8, 6);

      // Load every word, since the tables have no reset and the final read-back covers all of them
      load_tables(1'b1);

      // rst_n alone in mid-traffic, at its minimum length
      for (int k = 0; k < 3; k++) begin
        $display("INFO cycle %0d: rst_n in mid-traffic, pass %0d", cycle, k);
        stream_events(10, 1'b0);
        wait_cycles(random_range(60, 200));
        clk_reset(8);
        stream_events(4, 1'b0);
        wait_input_done();
        drain();
      end

      // STATUS in reset, then an access on every port in the first cycle after it ends
      $display("INFO cycle %0d: STATUS during rst_n and accesses right after it", cycle);
      stream_events(3, 1'b0);
      fork
        clk_reset(24);
        begin
          wait_cycles(12);
          register_read(ADDR_STATUS, data, response);
          if (response != RESP_OKAY || data[0] != 1'b1)
            mismatch($sformatf("STATUS during rst_n: %08h %s, bit 0 expected set", data, response_text(response)));
          while (!rst_n) @(negedge clk);
          register_check(ADDR_CONTROL);
        end
      join
      register_read(ADDR_STATUS, data, response);
      if (data[0] != 1'b0) mismatch($sformatf("STATUS after rst_n: %08h, bit 0 expected clear", data));
      wait_input_done();
      drain();
      fork
        clk_reset(8);
        begin
          logic [63:0] old_value = model_table_word(0, 200);
          logic [15:0] value = $urandom();
          bit done;
          while (rst_n) @(negedge clk);
          while (!rst_n) @(negedge clk);
          axi_write(bend_address(200), {16'h0, value}, 4'hF, response, done);
          settle_table_write(0, 200, old_value, {48'h0, value}, response, done, 1'b1, 1'b1);
        end
      join
      stream_events(3, 1'b0);
      wait_input_done();
      drain();

      // rst_n in each cycle of a table write and of a table read
      $display("INFO cycle %0d: rst_n in each cycle of table writes and reads", cycle);
      for (int k = -3; k <= 30; k++)
        reset_during_write(RESETS_CLK, (k % 4 == 0) ? 2 + ((k / 4 + 4) % NUM_LAYERS) : 0, 64 + k, k);
      for (int k = -3; k <= 30; k++) reset_during_read(RESETS_CLK, (k % 3 == 0) ? 1 : 2, 100 + k, k);
      read_back_tables(all_targets());
      stream_events(4, 1'b0);
      wait_input_done();
      finish_run();
    endtask

    // Stream events and hold aresetn for 40 aclk cycles, starting a number of cycles after the first event starts
    static task automatic lane_constants_streamed(input int count, input int delay);
      bench_event first;
      stream_events(count, 1'b1, 700, 3300, 0);
      first = all_events[all_events.size() - count];
      while (first.first_edge < 0) @(negedge clk);
      wait_cycles(delay);
      aclk_reset(40);
      wait_input_done();
      drain();
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 1, 0);
    endtask

    // Run 9: aresetn alone
    static task automatic test_reset_aclk();
      window_west = 400;
      window_east = 400;
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 1, 0);
      load_tables(1'b1);

      // aresetn alone in mid-traffic; windows and side enables return to reset values
      $display("INFO cycle %0d: aresetn in mid-traffic", cycle);
      stream_events(6, 1'b0);
      stream_events(14, 1'b1, 700, 3300, 0);
      wait_cycles(random_range(200, 260));
      fork
        aclk_reset(4);
        begin
          while (aresetn) @(negedge clk);
          while (!aresetn) @(negedge clk);
          register_check(ADDR_ID);
        end
      join
      for (int a = ADDR_CONTROL; a <= ADDR_ANSWER_TIMEOUT; a += 4) register_check(a);
      for (int l = 0; l < NUM_LAYERS; l++) register_check(ADDR_LAYER + 4 * l);
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 1, 0);
      wait_input_done();
      drain();
      stream_events(8, 1'b0);
      wait_input_done();
      drain();

      // A long aresetn while events stream: the lanes keep their copies of the constants
      $display("INFO cycle %0d: aresetn for 40 aclk cycles while events stream", cycle);
      lane_constants_streamed(12, 60);

      // Events that start while aresetn is asserted keep the cuts of the ingest's copy
      $display("INFO cycle %0d: aresetn while events start with cuts other than the reset values", cycle);
      register_write(ADDR_CUTS, {10'h0, 6'd6, 4'h0, 12'd8});
      lane_constants_streamed(4, 10);

      // Both sides are disabled after aresetn
      $display("INFO cycle %0d: aresetn with the sides enabled and no traffic", cycle);
      aclk_reset(4);
      stream_events(4, 1'b1);
      wait_input_done();
      drain();
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 1, 0);

      // aresetn in each cycle of a table write and of a table read, while events go on
      $display("INFO cycle %0d: aresetn in each cycle of table writes and reads", cycle);
      for (int k = -3; k <= 30; k++) begin
        if (k % 6 == 0) stream_events(2, 1'b1, 700, 3300, 0);
        reset_during_write(RESETS_ACLK, (k % 4 == 0) ? 2 + ((k / 4 + 4) % NUM_LAYERS) : 0, 64 + k, k);
      end
      for (int k = -3; k <= 30; k++) reset_during_read(RESETS_ACLK, (k % 3 == 0) ? 1 : 2, 100 + k, k);
      wait_input_done();
      drain();
      read_back_tables(all_targets());
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 1, 0);
      stream_events(4, 1'b0);
      wait_input_done();
      finish_run();
    endtask

    // Withdraw the events that have not started on clu_*, with their share words and expectations
    static function automatic void discard_pending_events();
      own_send own_kept[$];
      if (own_current != null && own_current.index == 0) begin
        own_current.owner.lost = 1'b1;
        own_current = null;
      end
      foreach (own_queue[i]) if (own_queue[i].owner.first_edge < 0) own_queue[i].owner.lost = 1'b1;
      foreach (own_queue[i]) if (!own_queue[i].owner.lost) own_kept.push_back(own_queue[i]);
      own_queue = own_kept;
      for (int s = 0; s < 2; s++) begin
        share_send send_kept[$];
        share_expect expect_kept[$];
        foreach (share_queue[s][i]) if (!share_queue[s][i].owner.lost) send_kept.push_back(share_queue[s][i]);
        share_queue[s] = send_kept;
        foreach (share_expected[s][i]) if (!share_expected[s][i].owner.lost) expect_kept.push_back(share_expected[s][i]);
        share_expected[s] = expect_kept;
      end
    endfunction

    // Both resets together at their minimum lengths
    static task automatic both_resets();
      fork
        clk_reset(8);
        aclk_reset(4);
      join
    endtask

    // Run 10: both resets together
    static task automatic test_reset_both();
      // The design starts from whatever state the simulator gave it
      wait_cycles(6);
      $display("INFO cycle %0d: both resets from the start state", cycle);
      @(negedge clk);
      rst_n = 1'b0;
      aresetn = 1'b0;
      clk_reset_fall = cycle;
      aclk_reset_fall = cycle;
      outputs_unknown = 1'b1;
      engine_running = 1'b1;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      aresetn = 1'b1;
      clk_reset_rise = cycle;
      aclk_reset_rise = cycle;
      wait_cycles(4);
      for (int a = ADDR_CONTROL; a <= ADDR_ANSWER_TIMEOUT; a += 4) register_check(a);
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);
      stream_events(6, 1'b0);
      wait_input_done();
      drain();

      // Again from random points of traffic, with a table write in flight
      for (int k = 0; k < 3; k++) begin
        logic [1:0] response;
        bit done;
        $display("INFO cycle %0d: both resets in mid-traffic, pass %0d", cycle, k);
        stream_events(8, 1'b0);
        wait_cycles(random_range(40, 220));
        fork
          begin
            both_resets();
            discard_pending_events();
          end
          begin
            logic [63:0] old_value = model_table_word(1, 30 + k);
            logic [15:0] value = $urandom();
            wait_cycles(random_range(0, 10));
            axi_write(cot_address(30 + k), {16'h0, value}, 4'hF, response, done);
            while (!rst_n || !aresetn) @(negedge clk);
            wait_cycles(8);
            if (done && axi_last_response_edge >= aclk_reset_fall) done = 1'b0;
            settle_table_write(1, 30 + k, old_value, {48'h0, value}, response, done, 1'b1, 1'b1);
          end
        join
        configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
        stream_events(6, 1'b0);
        wait_input_done();
        drain();
      end

      // Both resets in each cycle of a table write and of a table read.
      // Load the geometry words first, since the tables start from random contents in this run.
      $display("INFO cycle %0d: both resets in each cycle of table writes and reads", cycle);
      begin
        int targets[int];
        logic [1:0] response;
        for (int k = -3; k <= 30; k++) begin
          targets[k] = (k % 4 == 0) ? 2 + ((k / 4 + 4) % NUM_LAYERS) : (k + 4) % 2;
          if (targets[k] < 2) continue;
          table_write(targets[k], 64 + k, geometry_value(64 + k, targets[k] - 2), response);
          if (response != RESP_OKAY) mismatch($sformatf("write of %s[%0d] answered %s", target_name(targets[k]), 64 + k,
                                                        response_text(response)));
        end
        for (int k = -3; k <= 30; k++) reset_during_write(RESETS_BOTH, targets[k], 64 + k, k);
        for (int k = -3; k <= 30; k++) reset_during_read(RESETS_BOTH, (k % 3 == 0) ? 1 : 2, 100 + k, k);
        for (int k = -3; k <= 30; k++) table_check(targets[k], 64 + k);

        // Restore moderate COT words, which keep the later roads on loaded geometry bins
        for (int k = -3; k <= 30; k++) begin
          if (targets[k] != 1) continue;
          table_write(1, 64 + k, {48'h0, cot_value(64 + k)}, response);
          if (response != RESP_OKAY) mismatch($sformatf("write of COT[%0d] answered %s", 64 + k, response_text(response)));
        end
      end
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      stream_events(4, 1'b0);
      wait_input_done();
      finish_run();
    endtask

    // Run 11: empty words, cut clusters and counters
    static task automatic test_empty();
      cluster_queue_t own;
      cluster_queue_t none;
      bench_event ev;
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 20, 10);
      load_tables(1'b0);

      // Events with no cluster in this sector
      $display("INFO cycle %0d: events with one empty last word", cycle);
      for (int k = 0; k < 4; k++) begin
        own.delete();
        own.push_back(empty_word());
        void'(explicit_event(own, none, none, 10, "empty"));
      end

      // Mostly empty words, and cut clusters
      $display("INFO cycle %0d: empty words and cut clusters", cycle);
      for (int k = 0; k < 8; k++) begin
        own.delete();
        for (int i = 0; i < 22; i++) begin
          int roll = $urandom_range(9);
          if (roll < 5) own.push_back(empty_word());
          else if (roll < 7) own.push_back(make_cluster(random_range(1, 19), random_range(256, 767), random_range(0, 4095), random_range(10, 63)));
          else if (roll < 8) own.push_back(make_cluster(random_range(20, 500), random_range(256, 767), random_range(0, 4095), random_range(0, 9)));
          else own.push_back(random_cluster(40));
        end
        void'(explicit_event(own, none, none, random_range(0, 20), "empty and cut"));
      end

      // Last words that are cut, empty, or kept and forwarded
      $display("INFO cycle %0d: last words cut, empty and forwarded", cycle);
      for (int k = 0; k < 4; k++) begin
        own.delete();
        for (int i = 0; i < 10; i++) own.push_back(random_cluster(50));
        case (k)
          0: own.push_back(make_cluster(5, 500, 10, 40));
          1: own.push_back(make_cluster(300, 500, 4090, 3));
          2: own.push_back(empty_word());
          default: own.push_back(make_cluster(300, 500, 5, 40));
        endcase
        void'(explicit_event(own, none, none, 5, "last word"));
      end
      wait_input_done();
      drain();
      check_counters();

      // A tag that does not follow the previous one
      $display("INFO cycle %0d: tag error", cycle);
      register_write(ADDR_CONTROL, 32'h0);
      neighbour_active[SIDE_WEST] = 1'b0;
      neighbour_active[SIDE_EAST] = 1'b0;
      own.delete();
      for (int i = 0; i < 12; i++) own.push_back(random_cluster(0));
      ev = submit_own(own, (tag_next + 7) % TAG_MODULO, 20, "tag error");
      for (int k = 0; k < 3; k++) begin
        event_plan_t plan = default_plan();
        plan.length = 22;
        void'(build_event(plan));
      end
      wait_input_done();
      finish_run();
    endtask

    static task automatic main();
      engine_running = 1'b0;
      outputs_unknown = 1'b0;
      clear_state();
      idle_inputs();
      events_closed_total = 0;
    requests_checked = 0;
    requests_with_bits = 0;
      last_request_edge = -1;
      request_continues = 1'b0;
      axi_write_busy = 1'b0;
      axi_read_busy = 1'b0;
      bready_percent = 100;
      rready_percent = 100;
      axi_response_limit = 12;
      for (int c = 0; c < 2; c++) begin
        table_busy_start[c] = -1;
        table_busy_end[c] = -1;
      end
      axi_response_worst = 0;
      axi_table_response_worst = 0;
      axi_last_complete_edge = -1;
      axi_last_response_edge = -1;
      axi_read_complete_edge = -1;
      window_west = 400;
      window_east = 400;
      rst_n = 1'b1;
      aresetn = 1'b1;
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      $display("INFO test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      if (test_name == "reset_both") start_up(1'b0);
      else start_up(1'b1);
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "share": test_share();
        "share_timeout": test_share_timeout();
        "share_stall": test_share_stall();
        "tables": test_tables();
        "answers": test_answers();
        "reset_clk": test_reset_clk();
        "reset_aclk": test_reset_aclk();
        "reset_both": test_reset_both();
        "empty": test_empty();
        default: begin
          mismatch($sformatf("unknown test %s", test_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask
  endclass

  // ------------------------------------------------------------------------------------------------
  // Processes

  always @(negedge clk) bench::engine_step();

  initial bench::write_server();

  initial bench::read_server();

  initial bench::axi_monitor();

  initial bench::watchdog();

  initial bench::main();

endmodule

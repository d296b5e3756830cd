// Salina-RB top-level testbench

`timescale 1ns / 1ps

module salina_rb6_tb;
  import rb_model_pkg::*;
  import rb_bench_pkg::*;

  // Run settings
  string test_list;
  string test_names[$];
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

  salina_rb6 dut (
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

  // Marks at the start of the present test of a run
  int test_start_cycle;
  int test_start_errors;
  int test_start_events;
  int test_start_requests;
  int test_start_requests_with_bits;

  // ------------------------------------------------------------------------------------------------
  // Model of the register file and the tables

  logic [31:0] control_value;
  logic [31:0] cuts_value;
  logic [31:0] window_value;
  logic [31:0] share_timeout_value;
  logic [31:0] answer_timeout_value;
  logic [31:0] layer_value[NUM_LAYERS];
  logic [31:0] layer_disable_value;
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
  // A queue in an array of six is changed through a copy. Verilator builds a queue method on such an element
  // against a scratch queue when the index is a variable, so the element never changes.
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
  int req_held_from;
  int req_held_until;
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
  // The layer index is a key too, since Verilator builds no assignable element of a six-entry array inside an
  // associative array when the index is a variable.
  int plan_mode[int][int];
  int plan_delay[int][int];
  bit plan_error[int][int];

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
  string figure_prefix;
  string figure_label;
  bit figures_reported_only;
  int silent_layer;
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
  bit last_request_direct;
  int last_retire_edge;
  logic [2*NUM_LAYERS-1:0] last_retire_status;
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
      if (reported < 200000) $display("MISMATCH cycle %0d: %s", cycle, what);
      if (reported == 200000) $display("MISMATCH further mismatches are counted without printing");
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
      layer_disable_value = 32'h0;
    endfunction

    static function automatic logic [31:0] register_model_value(int address);
      case (address)
        ADDR_ID: return ID_VALUE;
        ADDR_CONTROL: return control_value;
        ADDR_CUTS: return cuts_value;
        ADDR_SHARE_WINDOW: return window_value;
        ADDR_SHARE_TIMEOUT: return share_timeout_value;
        ADDR_ANSWER_TIMEOUT: return answer_timeout_value;
        ADDR_LAYER_DISABLE: return layer_disable_value;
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
        ADDR_LAYER_DISABLE: layer_disable_value = value;
        default: if (is_layer_register(address)) layer_value[(address - ADDR_LAYER) >> 2] = value;
      endcase
    endfunction

    // LAYER_DISABLE joins the register map in release 1.2, whatever the model's map functions say
    static function automatic bit known_register(int address);
      return is_register(address) || address == ADDR_LAYER_DISABLE;
    endfunction

    static function automatic bit writable_register(int address);
      return is_writable_register(address) || address == ADDR_LAYER_DISABLE;
    endfunction

    static function automatic logic [31:0] value_after_write(int address, logic [31:0] old_value, logic [31:0] data,
                                                             logic [3:0] strobe);
      logic [31:0] merged = old_value;
      if (address != ADDR_LAYER_DISABLE) return register_after_write(address, old_value, data, strobe);
      if (strobe[0]) merged[7:0] = data[7:0];
      return merged & 32'(ALL_LAYERS);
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
      default_policies();
      last_retire_edge = -1000;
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

    // Ready and answer policies, neighbours, windows and figures as a test finds them at the start of a run
    static function automatic void default_policies();
      for (int s = 0; s < 2; s++) begin
        neighbour_active[s] = 1'b0;
        share_ready_percent[s] = 100;
        share_ready_low[s] = 1'b0;
      end
      req_ready_percent = 100;
      req_ready_low = 1'b0;
      req_held_from = -1;
      req_held_until = -1;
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
      figure_prefix = "";
      figure_label = "FIGURE";
      figures_reported_only = 1'b0;
      silent_layer = -1;
      bready_percent = 100;
      rready_percent = 100;
      axi_response_limit = 12;
      window_west = 400;
      window_east = 400;
      plan_mode.delete();
      plan_delay.delete();
      plan_error.delete();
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
      $display("%s %sthroughput_pct %0.2f", figure_label, figure_prefix, percent);
      $display("INFO throughput over %0d events: %0d cycles against %0d", measured_events, cycles, measured_sum);
      if (percent < 100.0 && !figures_reported_only) mismatch($sformatf("throughput %0.2f%% is below 100%%", percent));
    endfunction

    static function automatic void share_in_taken(int side);
      share_send item = share_current[side];
      share_current[side] = null;
      item.handshake_edge = cycle;
      share_received[side].push_back(item);
      while (share_received[side].size() > 4000) void'(share_received[side].pop_front());

      // A disabled side drops every word. A word taken within a few cycles of an enable change may be dropped or
      // inserted, so it is settled as either.
      if (!side_on(side) || (cycle - side_disabled_at[side]) < 6 || (cycle - side_enabled_at[side]) < 6) begin
        if (!side_on(side) && (cycle - side_enabled_at[side]) >= 6 && (cycle - side_disabled_at[side]) >= 6) begin
          count(COUNTER_SHARE_STALE_W + side);
          item.dropped = 1'b1;
          return;
        end
        item.uncertain = 1'b1;
        item.owner.uncertain_share = 1'b1;
      end

      // A word of a lost event or of an event already closed is stale
      if (item.owner.lost || item.owner.close_edge >= 0) begin
        if (item.uncertain) count_maybe(COUNTER_SHARE_STALE_W + side);
        else count(COUNTER_SHARE_STALE_W + side);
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
          if (item.uncertain) begin
            count_maybe(COUNTER_SHARE_STALE_W + s);
            if (share_last(item.word) && item.handshake_edge + 2 <= close_high) seen_maybe = 1'b1;
          end else if (item.handshake_edge + 2 <= close_low) begin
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
        if (item.uncertain) begin
          if (item.handshake_edge + 2 <= close_high) maybe.push_back(share_cluster(item.word));
        end else if (item.handshake_edge + 2 <= close_low) sure.push_back(share_cluster(item.word));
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
              mask_t masks[$];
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
                masks.push_back(mask);
              end
              candidate.option_masks[l] = masks;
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

    // A request that comes straight from its lane, and not through the pair stages. Lane l passes one stage for each
    // pair between it and the north port (l / 2 of them), and the stages carry it only where every layer whose
    // request loads one of them (l - l / 2 to l - 1) is enabled.
    static function automatic bit loaded_direct(logic [NUM_LAYERS-1:0] set, int layer);
      if (layer / 2 == 0) return 1'b1;
      for (int l = layer - layer / 2; l < layer; l++) if (set[l]) return 1'b1;
      return 1'b0;
    endfunction

    // Lowest enabled layer above a layer, NUM_LAYERS where there is none
    static function automatic int next_enabled(logic [NUM_LAYERS-1:0] set, int after);
      for (int l = after + 1; l < NUM_LAYERS; l++) if (!set[l]) return l;
      return NUM_LAYERS;
    endfunction

    static function automatic string sets_text(logic [NUM_LAYERS-1:0] sets[$]);
      string text = "";
      foreach (sets[i]) text = {text, (i > 0) ? " " : "", $sformatf("%b", sets[i])};
      return text;
    endfunction

    // Disable sets that a close inside a range of edges may take
    static function automatic void disable_options(int low_edge, int high_edge, output logic [NUM_LAYERS-1:0] options[$]);
      logic [31:0] early;
      logic [31:0] late;
      logic [31:0] values[$];
      options.delete();
      void'(value_at(ADDR_LAYER_DISABLE, low_edge, early, late));
      values.push_back(early);
      values.push_back(late);
      foreach (changes[i])
        if (changes[i].address == ADDR_LAYER_DISABLE && changes[i].start <= high_edge && changes[i].finish >= low_edge)
          values.push_back(changes[i].value);
      foreach (values[i]) begin
        bit known = 1'b0;
        foreach (options[j]) if (options[j] == values[i][NUM_LAYERS-1:0]) known = 1'b1;
        if (!known) options.push_back(values[i][NUM_LAYERS-1:0]);
      end
    endfunction

    // An event that closed by an edge with every layer disabled, whatever its close edge was
    static function automatic bit surely_all_disabled(bench_event ev, int high_edge);
      logic [NUM_LAYERS-1:0] options[$];
      if (ev.closed_by >= 0 && ev.closed_by < high_edge) high_edge = ev.closed_by;
      if (ev.last_edge < 0 || high_edge < ev.last_edge + 3) return 1'b0;
      disable_options(ev.last_edge + 3, high_edge, options);
      foreach (options[i]) if (options[i] != ALL_LAYERS) return 1'b0;
      return 1'b1;
    endfunction

    static function automatic void event_closed(bench_event ev, bit with_requests);
      bit enabled[2];
      bit maybe[2];
      count(COUNTER_EVENTS_CLOSED);
      events_closed_total++;
      if (events_closed_total % 50 == 0) $display("INFO cycle %0d: %0d events closed", cycle, events_closed_total);
      if (with_requests) build_candidates(ev);
      sides_at_close(ev, enabled, maybe);
      settle_share_words(ev, ev.close_low, ev.close_edge, enabled, maybe);
      check_close_timing(ev, enabled, maybe, with_requests);
      previous_previous_event = previous_event;
      previous_event = ev;
    endfunction

    // Disable sets of the close that start with this layer. A close inside the window of a write may take either
    // value, and the bench notes which one it took.
    static function automatic void take_disable_set(bench_event ev, int layer);
      logic [NUM_LAYERS-1:0] options[$];
      logic [31:0] early;
      logic [31:0] late;
      disable_options(ev.close_low, ev.close_edge, options);
      ev.disable_options.delete();
      foreach (options[i]) if (next_enabled(options[i], -1) == layer) ev.disable_options.push_back(options[i]);
      if (ev.disable_options.size() == 0) begin
        mismatch($sformatf("event tag %0d: first request of layer %0d for a close at edge %0d, LAYER_DISABLE allows %s",
                           ev.tag, layer, ev.close_edge, sets_text(options)));
        ev.disable_options = options;
      end
      if (ev.fresh_close && value_at(ADDR_LAYER_DISABLE, ev.close_edge, early, late)) begin
        ev.disable_in_window = 1'b1;
        ev.disable_took_new = ev.disable_options.size() == 1 && ev.disable_options[0] == late[NUM_LAYERS-1:0];
        foreach (changes[i])
          if (changes[i].address == ADDR_LAYER_DISABLE && changes[i].start <= ev.close_edge &&
              changes[i].finish >= ev.close_edge)
            ev.disable_change = i;
      end
    endfunction

    // The first request is taken at c + 23, or at c + 24 with layer 0 disabled. A request waiting behind the previous
    // event's may be loaded one edge after that event's last handshake, so such a load does not date the close.
    static function automatic void first_request(bench_event ev, int layer);
      int load_to_close = (layer == 0) ? 22 : 23;
      int gap = (layer != 0 || last_request_direct) ? 1 : 0;
      ev.fresh_close = ev.request_load_edge >= 0 && ev.request_load_edge > last_request_edge + gap;
      if (ev.fresh_close) begin
        ev.close_edge = ev.request_load_edge - load_to_close;
        ev.close_low = ev.close_edge;
      end else begin
        ev.close_edge = cycle - load_to_close - 1;
        ev.close_low = ev.last_edge + 3;
        if (ev.close_low > ev.close_edge) ev.close_low = ev.close_edge;
      end
      take_disable_set(ev, layer);
      event_closed(ev, 1'b1);
    endfunction

    // Close of an event with every layer disabled, known from its retire word or from a later event's request
    static function automatic void close_without_requests(bench_event ev, int low_edge, int high_edge, bit exact);
      ev.close_edge = high_edge;
      ev.close_low = exact ? high_edge : low_edge;
      ev.fresh_close = exact;
      ev.disable_options.delete();
      ev.disable_options.push_back(ALL_LAYERS);
      ev.disabled = ALL_LAYERS;
      ev.requests_done = 1'b1;
      void'(request_queue.pop_front());
      event_closed(ev, 1'b0);
      scoreboard.push_back(ev);
      if (scoreboard.size() > 16) mismatch($sformatf("%0d events between close and retire, at most 16", scoreboard.size()));
    endfunction

    static function automatic void settle_disabled_heads(int high_edge);
      while (request_queue.size() > 0 && request_queue[0].requests_taken == 0 &&
             surely_all_disabled(request_queue[0], high_edge))
        close_without_requests(request_queue[0], request_queue[0].last_edge + 3, high_edge, 1'b0);
    endfunction

    static function automatic bit continues_with(bench_event ev, int layer);
      foreach (ev.disable_options[i]) if (next_enabled(ev.disable_options[i], ev.previous_layer) == layer) return 1'b1;
      return 1'b0;
    endfunction

    static function automatic bit may_continue(bench_event ev);
      foreach (ev.disable_options[i]) if (next_enabled(ev.disable_options[i], ev.previous_layer) < NUM_LAYERS) return 1'b1;
      return 1'b0;
    endfunction

    static function automatic bit surely_continues(bench_event ev);
      foreach (ev.disable_options[i]) if (next_enabled(ev.disable_options[i], ev.previous_layer) == NUM_LAYERS) return 1'b0;
      return 1'b1;
    endfunction

    // End an event's requests, keeping the disable sets that have no further layer
    static function automatic void end_requests(bench_event ev);
      logic [NUM_LAYERS-1:0] kept[$];
      foreach (ev.disable_options[i])
        if (next_enabled(ev.disable_options[i], ev.previous_layer) == NUM_LAYERS) kept.push_back(ev.disable_options[i]);
      if (kept.size() == 0) begin
        logic [NUM_LAYERS-1:0] requested = '1;
        mismatch($sformatf("event tag %0d: requests ended after layer %0d, expected layer %0d", ev.tag,
                           ev.previous_layer, next_enabled(ev.disable_options[0], ev.previous_layer)));
        for (int l = 0; l < NUM_LAYERS; l++) if (ev.request_edges[l] >= 0) requested[l] = 1'b0;
        kept.push_back(requested);
      end
      ev.disable_options = kept;
      ev.disabled = kept[0];
      ev.requests_done = 1'b1;
      if (request_queue.size() > 0 && request_queue[0] == ev) void'(request_queue.pop_front());
      if (ev.previous_layer >= 0) begin
        last_request_edge = ev.request_edges[ev.previous_layer];
        last_request_direct = loaded_direct(ev.disabled, ev.previous_layer);
      end
      for (int l = 0; l < NUM_LAYERS; l++) if (!ev.disabled[l]) plan_late_answer(ev, l);
    endfunction

    // Event that a request word on the port belongs to, past events with every layer disabled
    static function automatic bench_event request_owner(int tag, int layer, int edge_number);
      int index = 0;
      if (request_queue.size() > 0 && request_queue[0].requests_taken > 0 &&
          !(tag == request_queue[0].tag && continues_with(request_queue[0], layer)))
        index = 1;
      while (index < request_queue.size() && request_queue[index].requests_taken == 0 &&
             surely_all_disabled(request_queue[index], edge_number - 42))
        index++;
      return (index < request_queue.size()) ? request_queue[index] : null;
    endfunction

    // Edge at which the first own word, empty or not, reaches the sorter and opens the event
    static function automatic int open_edge(bench_event ev);
      return ev.first_edge + 3;
    endfunction

    // A share word of another event taken after the last reset of the clk domain and by an event's close
    static function automatic bit others_after_reset(bench_event ev);
      for (int s = 0; s < 2; s++) begin
        foreach (share_received[s][i]) begin
          share_send item = share_received[s][i];
          if (item.owner != ev && item.handshake_edge > clk_reset_fall && item.handshake_edge <= ev.close_edge)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Close edge against the rules of the specification
    static function automatic void check_close_timing(bench_event ev, bit enabled[2], bit maybe[2], bit with_requests);
      int timeout = share_timeout();
      int own_last = ev.last_edge;
      int lower = own_last + 3;
      int upper = own_last + 3;
      int own_sorter_upper = own_last + 3;
      int edge0 = own_last;
      bit previous_known = 1'b1;
      bit restarted;
      bit clean;
      int previous_close = -1000000;

      // Latency from edge 0
      for (int s = 0; s < 2; s++) begin
        int end_edge = side_end_edge(ev, s);
        if (enabled[s] && end_edge >= 0 && end_edge - 4 > edge0) edge0 = end_edge - 4;
      end
      ev.latency = with_requests ? cycle - edge0 : -1;
      if (ev.measured && with_requests) begin
        if (ev.latency > request_latency_max) request_latency_max = ev.latency;
        if (ev.latency > request_latency_bound && !figures_reported_only)
          mismatch($sformatf("event tag %0d first request %0d edges after edge 0, bound %0d", ev.tag, ev.latency,
                             request_latency_bound));
      end

      if (!timing_checks || maybe[0] || maybe[1]) return;
      if (ev.uncertain_share) return;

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

      // Sides. After rst_n the first word taken opens its tag, so the first event's share words go in as they come.
      // A word of another event may open first, and the event's own word then restarts it, taking the share words
      // that waited one a cycle.
      restarted = previous_event == null && others_after_reset(ev);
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
          if (restarted && open_edge(ev) + 1 + side_words_before_end(ev, s) > seen_upper)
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
        mismatch($sformatf("event tag %0d closed by edge %0d, earliest allowed %0d", ev.tag, ev.close_edge, lower));
      clean = previous_known && ev.fresh_close && scoreboard.size() < 12 && last_share_stall < ev.first_edge - 4 &&
              !near_clk_reset(60) && (previous_previous_event == null ||
              (previous_previous_event.requests_done && previous_previous_event.last_request() < ev.close_edge));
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
      int layer = int'(cap_req_layer);
      logic [NUM_LAYERS-1:0] kept[$];

      // Events before it with every layer disabled have closed, and a request that the head cannot continue ends it
      settle_disabled_heads(cycle - 43);
      if (request_queue.size() > 0 && request_queue[0].requests_taken > 0 &&
          !(cap_req_tag == request_queue[0].tag[11:0] && continues_with(request_queue[0], layer))) begin
        end_requests(request_queue[0]);
        settle_disabled_heads(cycle - 43);
      end
      if (request_queue.size() == 0) begin
        mismatch($sformatf("request tag %0d layer %0d with no event expected", cap_req_tag, cap_req_layer));
        return;
      end
      ev = request_queue[0];
      if (layer >= NUM_LAYERS) begin
        mismatch($sformatf("request tag %0d of layer %0d, which does not exist", cap_req_tag, layer));
        return;
      end
      if (ev.requests_taken == 0) first_request(ev, layer);
      if (cap_req_tag != ev.tag[11:0] || !continues_with(ev, layer)) begin
        mismatch($sformatf("request expected tag %0d layer %0d got tag %0d layer %0d", ev.tag,
                           next_enabled(ev.disable_options[0], ev.previous_layer), cap_req_tag, cap_req_layer));
      end else begin
        foreach (ev.disable_options[i])
          if (next_enabled(ev.disable_options[i], ev.previous_layer) == layer) kept.push_back(ev.disable_options[i]);
        ev.disable_options = kept;
      end
      check_mask(ev, layer, cap_req_mask);
      ev.request_masks[layer] = cap_req_mask;
      ev.request_edges[layer] = cycle;
      ev.previous_layer = layer;
      ev.requests_taken++;
      if (ev.requests_taken == 1) begin
        scoreboard.push_back(ev);
        if (scoreboard.size() > 16)
          mismatch($sformatf("%0d events between close and retire, at most 16", scoreboard.size()));
      end
      plan_answer(ev, layer);
      if (!may_continue(ev)) end_requests(ev);
    endfunction

    static function automatic void queue_answer(int port, int tag, bit error_flag, int earliest);
      void'(queued_answer(port, tag, error_flag, earliest));
    endfunction

    static function automatic answer_send queued_answer(int port, int tag, bit error_flag, int earliest);
      answer_send item = new();
      answer_send waiting[$] = answer_queue[port];
      int position;
      item.port = port;
      item.tag = tag;
      item.error_flag = error_flag;
      item.earliest_edge = earliest;
      position = waiting.size();
      while (position > 0 && waiting[position-1].earliest_edge > earliest) position--;
      waiting.insert(position, item);
      answer_queue[port] = waiting;
      return item;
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
      if (!answers_enabled || layer == silent_layer) return;
      if (mode == 0) begin
        int delay = plan_mode.exists(ev.tag) ? plan_delay[ev.tag][layer] : random_range(answer_delay_low, answer_delay_high);
        queue_answer(layer, ev.tag, planned_error(ev.tag, layer), cycle + delay);
      end
      if (mode == 5) begin
        queue_answer(layer, ev.tag, planned_error(ev.tag, layer), cycle + 2);
        if (silent_layer != NUM_LAYERS - 1) queue_answer(NUM_LAYERS - 1, ev.tag, 1'b0, cycle + 1);
      end
      if (mode == 4) begin
        queue_answer(layer, ev.tag, planned_error(ev.tag, layer), cycle + 1);
        queue_answer(layer, ev.tag, !planned_error(ev.tag, layer), cycle + 3);
      end
    endfunction

    static function automatic void plan_late_answer(bench_event ev, int layer);
      if (!answers_enabled || layer == silent_layer || !plan_mode.exists(ev.tag) || plan_mode[ev.tag][layer] != 2) return;
      queue_answer(layer, ev.tag, planned_error(ev.tag, layer), ev.last_request() + plan_delay[ev.tag][layer]);
    endfunction

    static function automatic void apply_answer(int port, int tag, bit error_flag, int edge_number);
      bench_event entry = null;
      int last_request;

      // The oldest entry of the tag that can take the answer records it. An entry with the port's layer disabled
      // never had that request taken, so a later entry of the same tag may take it.
      foreach (scoreboard[i]) begin
        entry = scoreboard[i];
        last_request = entry.last_request();
        if (entry.tag == tag && !entry.retired && entry.request_edges[port] >= 0 &&
            entry.request_edges[port] <= edge_number && !entry.answered[port] &&
            !(last_request >= 0 && edge_number > last_request + answer_timeout())) begin
          entry.answered[port] = 1'b1;
          entry.error_flag[port] = error_flag;
          if (edge_number > entry.complete_edge) entry.complete_edge = edge_number;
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
      if (!ev.requests_done) return 1'b0;
      for (int l = 0; l < NUM_LAYERS; l++) if (!ev.answered[l] && !ev.disabled[l]) return 1'b0;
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
      if (!ev.requests_done) end_requests(ev);
      for (int l = 0; l < NUM_LAYERS; l++)
        expected[2*l +: 2] = retire_code(ev.disabled[l], ev.answered[l], ev.error_flag[l]);
      if (cap_ret_tag != ev.tag[11:0] || cap_ret_status != expected)
        mismatch($sformatf("retire expected tag %0d status %b got tag %0d status %b", ev.tag, expected, cap_ret_tag,
                           cap_ret_status));
      if (!entry_complete(ev)) begin
        count(COUNTER_EVENTS_TIMED_OUT);
        if (ev.last_request() < 0 || cycle <= ev.last_request() + answer_timeout())
          mismatch($sformatf("event tag %0d retired at edge %0d before its timeout", ev.tag, cycle));
      end
      last_retire_edge = cycle;
      last_retire_status = cap_ret_status;
      ev.retired = 1'b1;
      ev.retire_edge = cycle;
      void'(scoreboard.pop_front());
    endfunction

    // Release 1.1 loads the retire word three edges after the last answer or the timeout edge, once the entry is the
    // oldest and the output is free. A disabled layer must not add to that.
    static function automatic void check_retire_delay(bench_event ev);
      int ready;
      string cause;
      if (ev.all_disabled() || !ev.requests_done) return;
      if (entry_complete(ev)) begin
        ready = ev.complete_edge;
        cause = "last answer";
      end else begin
        ready = ev.last_request() + answer_timeout();
        cause = "timeout";
      end
      if (last_retire_edge > ready) begin
        ready = last_retire_edge;
        cause = "previous retire";
      end
      if (cycle > ready + 3)
        mismatch($sformatf("retire of tag %0d loaded at edge %0d, %s at %0d", ev.tag, cycle, cause, ready));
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
      last_request_direct = 1'b0;
      last_retire_edge = -1000;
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
      // Hold req_ready low at the edges from req_held_from up to req_held_until
      req_ready = !req_ready_low && !(cycle + 1 >= req_held_from && cycle + 1 < req_held_until) &&
                  random_ready(req_ready_percent);
      ret_ready = !ret_ready_low && random_ready(ret_ready_percent);
      for (int s = 0; s < 2; s++) share_out_ready[s] = !share_ready_low[s] && random_ready(share_ready_percent[s]);
    endfunction

    static function automatic void drive_answers();
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (answer_current[l] == null && answer_queue[l].size() > 0 && answer_queue[l][0].earliest_edge <= cycle + 1) begin
          answer_send waiting[$] = answer_queue[l];
          answer_current[l] = waiting.pop_front();
          answer_queue[l] = waiting;
        end
      end

      // Answer in the same edge as the request where the plan says so
      if (hs_req && int'(cap_req_layer) < NUM_LAYERS && int'(cap_req_layer) != silent_layer) begin
        int tag = int'(cap_req_tag);
        int layer = int'(cap_req_layer);
        if (plan_mode.exists(tag) && plan_mode[tag][layer] == 3 && answer_current[layer] == null) begin
          answer_send item = new();
          item.port = layer;
          item.tag = tag;
          item.error_flag = planned_error(tag, layer);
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
          bench_event owner = request_owner(int'(req_tag), int'(req_layer), cycle);
          if (owner == null) mismatch($sformatf("request tag %0d layer %0d presented with no event expected", req_tag,
                                                req_layer));
          else if (owner.requests_taken == 0) owner.request_load_edge = cycle;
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
          // An event with every layer disabled shows its close first by its retire word, valid after edge c + 2
          if (scoreboard.size() == 0 && request_queue.size() > 0 && request_queue[0].requests_taken == 0 &&
              surely_all_disabled(request_queue[0], cycle - 2))
            close_without_requests(request_queue[0], request_queue[0].last_edge + 3, cycle - 2,
                                   last_retire_edge <= cycle - 4);
          if (scoreboard.size() == 0) mismatch($sformatf("retire tag %0d presented with no event waiting", ret_tag));
          else begin
            bench_event ev = scoreboard[0];
            int last_request;
            if (!ev.requests_done) end_requests(ev);
            last_request = ev.last_request();
            ev.retire_load_edge = cycle;
            if (ev.all_disabled()) ;
            else if (last_request < 0) mismatch($sformatf("retire of tag %0d before its last request", ev.tag));
            else if (!entry_complete(ev) && cycle <= last_request + answer_timeout())
              mismatch($sformatf("retire of tag %0d loaded at edge %0d, unanswered and timeout at %0d", ev.tag, cycle,
                                 last_request + answer_timeout()));
            check_retire_delay(ev);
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
          if (request_queue.size() > 0 && request_queue[0].requests_taken > 0 && surely_continues(request_queue[0]))
            request_continues = 1'b1;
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
      if (writable_register(address)) begin
        if (response != RESP_OKAY) begin
          mismatch($sformatf("write of register %04h answered %s", address, response_text(response)));
          return;
        end
        updated = value_after_write(address, register_model_value(address), data, strobe);
        record_change(axi_last_complete_edge, axi_last_response_edge, address, updated);
        set_register_model(address, updated);
      end else if (known_register(address)) begin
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
      if (!known_register(address)) begin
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

    // Read one counter
    static task automatic counter_read(input int index, output logic [31:0] data);
      logic [1:0] response;
      register_read(ADDR_CLUSTERS_IN + 4 * index, data, response);
      if (response != RESP_OKAY)
        mismatch($sformatf("read of %s answered %s", counter_name(index), response_text(response)));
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
      item.uncertain = 1'b0;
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
            answer_queue[l] = '{};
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
      record_change(cycle, cycle + 8, ADDR_LAYER_DISABLE, 32'h0);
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

    // Drain, check the counters and report the test's share of the run
    static task automatic finish_test();
      int exact = 0;
      drain();
      check_counters();
      $display("INFO %s: %0d events, %0d requests checked (%0d with module bits), %0d mismatches", test_name,
               all_events.size() - test_start_events, requests_checked - test_start_requests,
               requests_with_bits - test_start_requests_with_bits, errors - test_start_errors);
      for (int i = test_start_events; i < all_events.size(); i++) if (all_events[i].timing_checked) exact++;
      $display("INFO close edges held to both bounds: %0d events", exact);
      $display("INFO worst AXI response %0d aclk cycles, tables %0d", axi_response_worst, axi_table_response_worst);
    endtask

    static task automatic finish_run();
      finished = 1'b1;
      if (test_names.size() > 1) $display("INFO tests %s: %0d mismatches", test_list, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // End a test that hangs; the limit counts from the start of each test of the run
    static task automatic watchdog();
      test_start_cycle = 0;
      watchdog_cycles = 400000;
      if ($value$plusargs("watchdog=%d", watchdog_cycles)) ;
      wait (cycle >= test_start_cycle + watchdog_cycles);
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
      finish_test();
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
      disable_under_backpressure();
      requests_behind_held_event();
      finish_test();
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
      finish_test();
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

      // An east neighbour a whole event ahead: its end word of one event and 36 clusters of the next arrive while
      // this sector still sends the first event, so the east queue fills and its ready falls until the next opens.
      // The longest share timeout lets the queue drain into the next event before that event closes.
      $display("INFO cycle %0d: east neighbour a whole event ahead", cycle);
      register_write(ADDR_SHARE_TIMEOUT, 63);
      begin
        bench_event ahead;
        int waiting;
        plan = default_plan();
        plan.length = 60;
        plan.gap = 30;
        plan.skip[SIDE_EAST] = 1'b1;
        ev = build_event(plan);
        ev.neighbour_size[SIDE_EAST] = 0;
        ev.sends_to_us[SIDE_EAST] = 1'b1;
        submit_share(SIDE_EAST, ev, cluster_t'(0), 1'b1, 1'b1, 4);
        plan.length = 22;
        plan.gap = 0;
        ahead = build_event(plan);
        ahead.neighbour_size[SIDE_EAST] = 36;
        ahead.sends_to_us[SIDE_EAST] = 1'b1;
        for (int i = 0; i < 36; i++) submit_share(SIDE_EAST, ahead, neighbour_cluster(SIDE_EAST), 1'b0, 1'b0, 5 + i, ev);
        submit_share(SIDE_EAST, ahead, cluster_t'(0), 1'b1, 1'b1, 41, ev);
        wait_input_done();
        drain();

        // The input register and the 32-word queue take words of the next event until it opens
        waiting = 0;
        foreach (share_received[SIDE_EAST][i])
          if (share_received[SIDE_EAST][i].owner == ahead && share_received[SIDE_EAST][i].handshake_edge <= ev.close_edge)
            waiting++;
        $display("INFO east words of the next event taken before the close: %0d", waiting);
        if (waiting < 32 || waiting > 33)
          mismatch($sformatf("east input took %0d words of the next event before the close, 32 or 33 expected", waiting));
      end
      finish_test();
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
      finish_test();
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

      // LAYER_DISABLE at its reset value before any write
      register_check(ADDR_LAYER_DISABLE);
      configure(1'b0, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b1);

      // Registers with every byte strobe pattern
      $display("INFO cycle %0d: register writes with byte strobes", cycle);
      writable = '{ADDR_CONTROL, ADDR_CUTS, ADDR_SHARE_WINDOW, ADDR_SHARE_TIMEOUT, ADDR_ANSWER_TIMEOUT, ADDR_LAYER_DISABLE};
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
      unmapped = '{'h0030, 'h0038, 'h003C, 'h0070, 'h0100, 'h0FFC, 'h1800, 'h1FFC, GEOMETRY_END, GEOMETRY_END + 'hFFC,
                   GEOMETRY_END + 'h1000, GEOMETRY_END + 'h17FC, 'h8004, 'hFFFC};
      foreach (unmapped[i]) begin
        register_write(unmapped[i], $urandom());
        register_check(unmapped[i]);
      end
      foreach (writable[i]) register_check(writable[i]);
      register_check(ADDR_ID);
      configure(1'b0, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      register_write(ADDR_ANSWER_TIMEOUT, ANSWER_TIMEOUT_RESET);
      register_write(ADDR_LAYER_DISABLE, 32'h0);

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
      disable_at_close_edges();
      finish_test();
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
      for (int l = 0; l < NUM_LAYERS; l++) if (l != silent_layer) queue_answer(l, ev.tag, $urandom_range(1), cycle + delay);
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
      answers_at_timeout_edge();
      duplicate_answer_at_timeout();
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

      // Retire words of four entries answered together while ret_ready is low, then taken back to back
      $display("INFO cycle %0d: retire words held back by ret_ready", cycle);
      held.delete();
      for (int k = 0; k < 4; k++) begin
        plan.gap = (k == 0) ? 30 : 0;
        plan_all(next_tag(), 1, 0);
        held.push_back(build_event(plan));
      end
      wait_requests_done(held[3]);
      ret_ready_low = 1'b1;
      foreach (held[k]) answer_all(held[k], 1);
      wait_cycles(30);
      ret_ready_low = 1'b0;
      wait_input_done();
      drain();
      $display("INFO retire handshakes at edges %0d %0d %0d %0d", held[0].retire_edge, held[1].retire_edge,
               held[2].retire_edge, held[3].retire_edge);

      // ANSWER_TIMEOUT of 0: answers on the edges of their requests are recorded, and one edge after the last
      // request is too late
      $display("INFO cycle %0d: answer timeout of 0", cycle);
      register_write(ADDR_ANSWER_TIMEOUT, 0);
      plan.gap = 30;
      plan_all(next_tag(), 3, 0);
      void'(build_event(plan));
      plan_all(next_tag(), 0, 1);
      void'(build_event(plan));
      wait_input_done();
      drain();
      plan.gap = 40;

      // End on a timeout, so that its count is the last one before the counters are read
      register_write(ADDR_ANSWER_TIMEOUT, 29);
      plan_all(next_tag(), 1, 0);
      void'(build_event(plan));
      wait_input_done();
      drain();

      // Layers out of service
      timing_checks = 1'b1;
      register_write(ADDR_ANSWER_TIMEOUT, 200);
      first_request_latency(NUM_LAYERS'(1), "layer 0 disabled");
      first_request_latency(ALL_LAYERS >> 1, "only the top layer enabled");
      first_request_latency(ALL_LAYERS >> 2, "only the two top layers enabled");
      $display("INFO cycle %0d: timeouts from the highest enabled layer's request", cycle);
      register_write(ADDR_ANSWER_TIMEOUT, 60);
      timeout_from_highest_layer(NUM_LAYERS'(8));
      timeout_from_highest_layer(NUM_LAYERS'(10));
      answers_across_disable_changes();
      disabled_answer_at_timeout();
      every_layer_disabled();
      silent_workload(1'b1);

      // Six layers: the southmost pair's readouts silent, the southmost pair alone in service, and requests of
      // events that follow each other at the full rate
      silent_workload(1'b1, 4, 60, "silent_layer_4_", "INFO");
      silent_workload(1'b1, 5, 60, "silent_layer_5_", "INFO");
      layers_workload(ALL_LAYERS >> 1, 60, $sformatf("layer_%0d_alone_", NUM_LAYERS - 1));
      layers_workload(ALL_LAYERS >> 2, 60, $sformatf("layers_%0d_%0d_alone_", NUM_LAYERS - 2, NUM_LAYERS - 1));
      requests_back_to_back();
      disable_layers('0);
      finish_test();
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

    // A table write whose handshake falls just after an event closes waits while the 16 seeds read the tables. rst_n
    // then clears it before its SRAM cycle, so it is answered SLVERR and the word keeps its old value. A table read of
    // another word is completed a little before the write, or a little after it, so that one of the two also waits
    // for the other when the reset comes.
    static task automatic reset_while_write_waits(input int target, input int index, input bit read_first);
      cluster_queue_t own;
      bench_event ev;
      logic [63:0] old_value = model_table_word(target, index);
      logic [63:0] value = {$urandom(), $urandom()};
      logic [1:0] response = 2'b11;
      bit done = 1'b0;
      int address;
      int mark;
      int complete_edge = -1;
      int close_edge;
      int fall = -1;
      int read_target = read_first ? 1 : 0;
      int read_index = index + 10;
      logic [31:0] read_data;
      logic [1:0] read_response;
      bit read_done;
      if (target < 2) value[63:16] = '0;
      for (int i = 0; i < 20; i++)
        own.push_back(make_cluster(random_range(100, 900), random_range(300, 700), random_range(200, 3900), 63));
      ev = submit_own(own, -1, 30, "write behind seeds");

      // Stage the low half of a geometry word first, since only the high half reaches the SRAM
      if (target >= 2) begin
        logic [1:0] low_response;
        axi_write(geometry_address(target - 2, index, 0), value[31:0], 4'hF, low_response, done);
        if (low_response != RESP_OKAY) mismatch("write of a geometry low half not answered OKAY");
        geometry_stage = value[31:0];
        address = geometry_address(target - 2, index, 1);
      end else address = (target == 0) ? bend_address(index) : cot_address(index);

      // Complete the write on the edges after the close, then assert rst_n once the request has reached the tables
      while (ev.last_edge < 0) @(negedge clk);
      close_edge = ev.last_edge + 3;
      mark = axi_last_complete_edge;
      fork
        axi_write(address, (target >= 2) ? value[63:32] : value[31:0], 4'hF, response, done, 0, read_first ? 2 : 0);
        axi_read((read_target == 0) ? bend_address(read_index) : cot_address(read_index), read_data, read_response,
                 read_done, read_first ? 0 : 2);
        begin
          while (axi_last_complete_edge == mark) @(negedge clk);
          complete_edge = axi_last_complete_edge;
          while (cycle < complete_edge + 4) @(negedge clk);
          fall = cycle;
          clk_reset(8);
        end
      join
      if (read_done && read_response == RESP_OKAY && read_data != model_table_word(read_target, read_index))
        mismatch($sformatf("read of %s[%0d] beside a write hit by rst_n returned %08h, holds %08h",
                           target_name(read_target), read_index, read_data, model_table_word(read_target, read_index)));
      if (read_done && read_response != RESP_OKAY && read_response != RESP_SLVERR)
        mismatch($sformatf("read of %s[%0d] beside a write hit by rst_n answered %s", target_name(read_target),
                           read_index, response_text(read_response)));
      begin
        string answer = "without response";
        string order = "after";
        if (read_done) answer = response_text(read_response);
        if (read_first) order = "before";
        $display("INFO %s[%0d] read %s, completed %s the write", target_name(read_target), read_index, answer, order);
      end
      wait_cycles(8);

      // The request reaches the tables at the third edge after the handshake, the reset two edges after its fall,
      // and the seed reads hold the tables until 16 edges after the close
      if (complete_edge + 4 <= close_edge || fall + 2 > close_edge + 16)
        mismatch($sformatf("bench: write handshake at edge %0d and rst_n at %0d, outside the seed reads after the close at %0d",
                           complete_edge, fall, close_edge));
      settle_table_write(target, index, old_value, value, response, done, 1'b0, 1'b1);
      if (model_table_word(target, index) != old_value)
        mismatch($sformatf("%s[%0d] written by a write that rst_n cleared before its SRAM cycle", target_name(target),
                           index));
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
      drain();

      // rst_n while a table write waits for the seed reads of an event
      $display("INFO cycle %0d: rst_n while table writes wait behind seed reads", cycle);
      register_write(ADDR_CONTROL, 32'h0);
      for (int s = 0; s < 2; s++) neighbour_active[s] = 1'b0;
      reset_while_write_waits(0, 150, 1'b0);
      reset_while_write_waits(1, 151, 1'b1);
      reset_while_write_waits(2 + NUM_LAYERS - 1, 152, 1'b0);
      reset_while_write_waits(2 + NUM_LAYERS - 2, 153, 1'b1);
      configure(1'b1, 1'b1, SHARE_TIMEOUT_RESET, 8, 6);
      stream_events(4, 1'b0);
      wait_input_done();
      drain();

      // rst_n alone in mid-traffic with layers disabled, which stay disabled for the events after it
      for (int k = 0; k < 3; k++) begin
        logic [NUM_LAYERS-1:0] sets[3] = '{NUM_LAYERS'(2), NUM_LAYERS'(8), NUM_LAYERS'(1)};
        $display("INFO cycle %0d: rst_n in mid-traffic with LAYER_DISABLE %b", cycle, sets[k]);
        disable_layers(sets[k]);
        stream_events(10, 1'b0);
        wait_cycles(random_range(60, 200));
        clk_reset(8);
        stream_events(4, 1'b0);
        wait_input_done();
        drain();
      end

      // LAYER_DISABLE read and written in the first cycle after rst_n ends
      $display("INFO cycle %0d: LAYER_DISABLE accessed right after rst_n", cycle);
      stream_events(3, 1'b0);
      fork
        clk_reset(8);
        begin
          while (rst_n) @(negedge clk);
          while (!rst_n) @(negedge clk);
          register_check(ADDR_LAYER_DISABLE);
          disable_layers(NUM_LAYERS'(4));
        end
      join
      stream_events(4, 1'b0);
      wait_input_done();
      drain();
      disable_layers('0);
      finish_test();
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
      drain();

      // aresetn alone in mid-traffic with a layer disabled. Events closed before it keep their sets, and the
      // register returns to 0 for the events closed in and after it.
      for (int k = 0; k < 2; k++) begin
        $display("INFO cycle %0d: aresetn in mid-traffic with a layer disabled, pass %0d", cycle, k);
        disable_layers((k == 0) ? NUM_LAYERS'(4) : NUM_LAYERS'(1));
        stream_events(12, 1'b1, 700, 3300, 0);
        wait_cycles(random_range(100, 200));
        fork
          aclk_reset(4);
          begin
            while (aresetn) @(negedge clk);
            while (!aresetn) @(negedge clk);
            if (k == 1) disable_layers(NUM_LAYERS'(8));
            register_check(ADDR_LAYER_DISABLE);
          end
        join
        configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 1, 0);
        wait_input_done();
        drain();
      end

      // Events that close while aresetn is held have every layer enabled
      $display("INFO cycle %0d: aresetn for 40 aclk cycles with layers disabled", cycle);
      disable_layers(NUM_LAYERS'(6));
      lane_constants_streamed(12, 60);
      finish_test();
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
      register_check(ADDR_LAYER_DISABLE);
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
        disable_layers(NUM_LAYERS'(1) << k);
        stream_events(8, 1'b0);
        wait_cycles(random_range(40, 220));
        fork
          begin
            both_resets();
            discard_pending_events();
          end
          begin
            while (rst_n && aresetn) @(negedge clk);
            while (!rst_n || !aresetn) @(negedge clk);
            register_check(ADDR_LAYER_DISABLE);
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
      finish_test();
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
      drain();
      repeated_tag_with_disable();
      finish_test();
    endtask

    // Run 12: own words that wait in every FIFO entry
    // An event's sixteenth place is decided by E_T bit 3 alone, between the two words of the next event that wait
    // in FIFO entries 15 and 16 while the neighbours' end words of the event before are late. Each round pushes
    // 32 words and drains, so the next round starts at entry 0 again.
    static function automatic cluster_t backlog_filler();
      return make_cluster(random_range(500, 900), random_range(400, 600), random_range(1800, 2300), 40);
    endfunction

    static task automatic test_own_backlog();
      cluster_queue_t own;
      bench_event ev;
      int lateness = 30;
      configure(1'b1, 1'b1, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);
      for (int round = 0; round < 4; round++) begin
        int first_et = (round % 2 == 0) ? 264 : 260;
        int second_et = (round % 2 == 0) ? 260 : 264;

        // Hold the close of an event of 15 words
        own.delete();
        for (int i = 0; i < 15; i++) own.push_back(backlog_filler());
        ev = submit_own(own, -1, (round == 0) ? 10 : 0, "backlog front");
        for (int s = 0; s < 2; s++) begin
          ev.neighbour_size[s] = 0;
          ev.sends_to_us[s] = side_on(s);
          submit_share(s, ev, cluster_t'(0), 1'b1, 1'b1, own.size() - 1 + 4 + lateness);
        end

        // Queue 17 words behind it, the two contenders first, at column 2 and column 12
        own.delete();
        own.push_back(make_cluster(first_et, 500, 640, 40));
        own.push_back(make_cluster(second_et, 500, 3200, 40));
        for (int i = 0; i < 15; i++) own.push_back(backlog_filler());
        $display("INFO cycle %0d: round %0d, contenders with E_T %0d and %0d in FIFO entries 15 and 16", cycle, round,
                 first_et, second_et);
        void'(explicit_event(own, '{}, '{}, 0, "backlog rank"));
        wait_input_done();
        drain();
      end
      finish_test();
    endtask

    // Run 12b: the order of equal E_T for words read from every FIFO entry
    // Each event has one cluster at E_T B and sixteen behind it at B + 8, in one bend bin and with B[3] clear, so
    // inverting E_T bit 3 of any one word changes the seeds. The low cluster alone has its road in rows 4 and up,
    // so that change always reaches a mask. Late end words hold every close until the next event waits whole in
    // the own FIFO, so its words are read from the storage and not from the bypass.
    static function automatic cluster_queue_t order_words(int base);
      cluster_queue_t own;
      own.push_back(make_cluster(base, random_range(764, 767), random_range(448, 3648), 40));
      for (int i = 0; i < 16; i++)
        own.push_back(make_cluster(base + 8, random_range(256, 259), 448 + 200 * i + random_range(-40, 40), 40));
      return own;
    endfunction

    // Check that E_T bit 3 of every word decides a mask of the event
    static function automatic void check_order_sensitive(bench_event ev);
      layer_constants_t constants[NUM_LAYERS];
      mask_t expected[NUM_LAYERS];
      cluster_queue_t none;
      for (int l = 0; l < NUM_LAYERS; l++) constants[l] = layer_constants(layer_value[l]);
      masks_from_clusters(ev.own, ev.variants[0].cuts, none, none, constants, ev.variants[0].tables, expected);
      foreach (ev.own[i]) begin
        cluster_queue_t changed = ev.own;
        mask_t masks[NUM_LAYERS];
        bit differs = 1'b0;
        changed[i].et[3] = !changed[i].et[3];
        masks_from_clusters(changed, ev.variants[0].cuts, none, none, constants, ev.variants[0].tables, masks);
        for (int l = 0; l < NUM_LAYERS; l++) if (masks[l] != expected[l]) differs = 1'b1;
        if (!differs)
          mismatch($sformatf("event tag %0d (%s): E_T bit 3 of word %0d changes no mask, so the test misses it",
                             ev.tag, ev.label, i));
      end
    endfunction

    static task automatic test_own_order();
      cluster_queue_t own;
      bench_event events[$];
      int count = 48;
      int lateness = 30;
      int held = 0;
      configure(1'b1, 1'b1, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);
      $display("INFO cycle %0d: %0d events of one cluster at E_T B and sixteen at B + 8, each close held %0d cycles",
               cycle, count, lateness);
      for (int k = 0; k < count; k++) begin
        bench_event ev;
        int base = 16 * random_range(16, 40) + random_range(0, 7);
        own = order_words(base);
        ev = submit_own(own, -1, (k == 0) ? 10 : 5, "own order");
        for (int s = 0; s < 2; s++) begin
          ev.neighbour_size[s] = 0;
          ev.sends_to_us[s] = side_on(s);
          submit_share(s, ev, cluster_t'(0), 1'b1, 1'b1, own.size() - 1 + 4 + lateness);
        end
        check_order_sensitive(ev);
        events.push_back(ev);
      end
      wait_input_done();
      drain();

      // Check that each event after the first waited whole behind the close before it
      for (int k = 1; k < events.size(); k++) begin
        if (events[k].last_edge >= 0 && events[k - 1].close_low >= 0 &&
            events[k].last_edge + 6 <= events[k - 1].close_low)
          held++;
        else
          mismatch($sformatf("event tag %0d: last word at edge %0d, previous close at edge %0d, too late to wait in the FIFO",
                             events[k].tag, events[k].last_edge, events[k - 1].close_low));
      end
      $display("INFO own_order: %0d of %0d events read whole from the FIFO storage, %0d words", held, count - 1,
               17 * held);
      finish_test();
    endtask

    // ----------------------------------------------------------------------------------------------
    // Layers out of service (release 1.2)

    static task automatic disable_layers(input logic [NUM_LAYERS-1:0] set);
      register_write(ADDR_LAYER_DISABLE, 32'(set));
      $display("INFO cycle %0d: LAYER_DISABLE %b", cycle, set);
    endtask

    static function automatic logic [NUM_LAYERS-1:0] random_disable_set(bit bit_zero);
      logic [NUM_LAYERS-1:0] set;
      do begin
        set = NUM_LAYERS'($urandom());
        set[0] = bit_zero;
      end while (set == ALL_LAYERS);
      return set;
    endfunction

    // Poll EVENTS_CLOSED until it has counted an event, which bounds that event's close edge for the bench
    static task automatic wait_counted_close(input bench_event ev);
      logic [31:0] data;
      logic [1:0] response;
      int total = count_low[COUNTER_EVENTS_CLOSED] + 1;
      int start = cycle;
      do begin
        register_read(ADDR_EVENTS_CLOSED, data, response);
      end while (response == RESP_OKAY && int'(data) < total && cycle < start + 2000);
      if (response != RESP_OKAY || int'(data) < total)
        mismatch($sformatf("EVENTS_CLOSED did not reach %0d: %0d, %s", total, data, response_text(response)));
      ev.closed_by = cycle;
    endtask

    static task automatic wait_requests_done(input bench_event ev, input int limit = 3000);
      int waited = 0;
      while (!ev.requests_done && !ev.lost && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!ev.requests_done) mismatch($sformatf("event tag %0d: requests not ended after %0d cycles", ev.tag, limit));
    endtask

    static task automatic wait_retired(input bench_event ev, input int limit = 5000);
      int waited = 0;
      while (!ev.retired && !ev.lost && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (!ev.retired) mismatch($sformatf("event tag %0d not retired after %0d cycles", ev.tag, limit));
    endtask

    // First requests one edge later with layer 0 disabled, 27 edges after the last own word with no side enabled
    static task automatic first_request_latency(input logic [NUM_LAYERS-1:0] set, input string what);
      bench_event events[$];
      event_plan_t plan = default_plan();
      int expected = set[0] ? 27 : 26;
      plan.length = 22;
      plan.gap = 40;
      $display("INFO cycle %0d: %s", cycle, what);
      disable_layers(set);
      for (int k = 0; k < 4; k++) begin
        plan_all(next_tag(), 0, 3);
        if (k >= 2) begin
          plan_mode[next_tag()][NUM_LAYERS-1] = 2;
          plan_delay[next_tag()][NUM_LAYERS-1] = answer_timeout() + k - 2;
        end
        events.push_back(build_event(plan));
      end
      wait_input_done();
      drain();
      foreach (events[i]) begin
        if (events[i].latency != expected)
          mismatch($sformatf("event tag %0d (LAYER_DISABLE %b): first request %0d edges after its last word, expected %0d",
                             events[i].tag, set, events[i].latency, expected));
      end
    endtask

    // Late answers at r + T and r + T + 1, with r the request of the highest enabled layer
    static task automatic timeout_from_highest_layer(input logic [NUM_LAYERS-1:0] set);
      event_plan_t plan = default_plan();
      int enabled[$];
      plan.length = 22;
      plan.gap = 30;
      for (int l = 0; l < NUM_LAYERS; l++) if (!set[l]) enabled.push_back(l);
      disable_layers(set);
      for (int k = 0; k < 4; k++) begin
        int late = enabled[k % enabled.size()];
        plan_all(next_tag(), 0, 3);
        plan_mode[next_tag()][late] = 2;
        plan_delay[next_tag()][late] = answer_timeout() + (k / 2 + k) % 2;
        void'(build_event(plan));
      end
      wait_input_done();
      drain();
    endtask

    // Entries that keep their own disable sets while the register changes, and answers on disabled ports
    static task automatic answers_across_disable_changes();
      event_plan_t plan = default_plan();
      bench_event older;
      bench_event younger;
      bench_event newest;
      bench_event forgotten;
      plan.length = 22;
      plan.gap = 30;
      $display("INFO cycle %0d: disable changes while entries wait, answers on disabled ports", cycle);
      register_write(ADDR_ANSWER_TIMEOUT, 300);
      disable_layers('0);

      // Older entry waits for layer 2, which is then disabled
      plan_all(next_tag(), 0, 2);
      plan_mode[next_tag()][2] = 1;
      older = build_event(plan);
      wait_requests_done(older);
      disable_layers(NUM_LAYERS'(4));
      plan_all(next_tag(), 0, 2);
      plan_mode[next_tag()][1] = 1;
      younger = build_event(plan);
      wait_requests_done(younger);
      queue_answer(2, younger.tag, 1'b0, cycle + 2);
      queue_answer(2, older.tag, 1'b1, cycle + 4);
      wait_cycles(8);

      // Layer 2 in service again while the younger entry waits for layer 1
      disable_layers('0);
      plan_all(next_tag(), 0, 2);
      newest = build_event(plan);
      wait_requests_done(newest);
      queue_answer(2, younger.tag, 1'b0, cycle + 2);
      queue_answer(1, younger.tag, 1'b0, cycle + 6);
      wait_input_done();
      drain();
      if (older.retire_edge > younger.retire_edge || younger.retire_edge > newest.retire_edge)
        mismatch("entries of the disable changes did not retire in close order");

      // An entry whose layer is disabled after its close still times out on it
      register_write(ADDR_ANSWER_TIMEOUT, 60);
      plan_all(next_tag(), 0, 2);
      plan_mode[next_tag()][3] = 1;
      forgotten = build_event(plan);
      wait_requests_done(forgotten);
      disable_layers(NUM_LAYERS'(8));
      plan_all(next_tag(), 0, 2);
      void'(build_event(plan));
      wait_input_done();
      drain();
      disable_layers('0);
    endtask

    // An answer on a disabled port at the edge at which an older entry times out. The first round sends none and
    // sets the retire delay after the timeout edge that the other rounds must keep.
    static task automatic disabled_answer_at_timeout();
      event_plan_t plan = default_plan();
      int timeout = 60;
      int reference = -1;
      plan.length = 22;
      $display("INFO cycle %0d: answers on a disabled port around another entry's timeout edge", cycle);
      register_write(ADDR_ANSWER_TIMEOUT, timeout);
      disable_layers(NUM_LAYERS'(4));
      for (int round = 0; round < 5; round++) begin
        bench_event expiring;
        bench_event waiting;
        int delay;
        plan.gap = 30;
        plan_all(next_tag(), 0, 2);
        plan_mode[next_tag()][1] = 1;
        expiring = build_event(plan);
        plan.gap = 0;
        plan_all(next_tag(), 1, 0);
        waiting = build_event(plan);
        wait_requests_done(expiring);
        if (round > 0)
          queue_answer(2, (round < 4) ? waiting.tag : expiring.tag, 1'b0,
                       expiring.last_request() + timeout + ((round < 4) ? round - 2 : 0));
        wait_requests_done(waiting);
        wait_retired(expiring);
        delay = expiring.retire_load_edge - (expiring.last_request() + timeout);
        if (round == 0) reference = delay;
        else if (delay != reference)
          mismatch($sformatf("event tag %0d: retire word %0d edges after its timeout edge, %0d without the answer on port 2",
                             expiring.tag, delay, reference));
        for (int l = 0; l < NUM_LAYERS; l++) if (l != 2) queue_answer(l, waiting.tag, l == 3, cycle + 2);
        wait_input_done();
        drain();
      end
      disable_layers('0);
    endtask

    // Every layer disabled: no request, no timeout, a retire word two edges after the close
    static task automatic every_layer_disabled();
      event_plan_t plan = default_plan();
      bench_event stream[$];
      bench_event older;
      bench_event blocked;
      bench_event after;
      $display("INFO cycle %0d: every layer disabled, events back to back", cycle);
      register_write(ADDR_ANSWER_TIMEOUT, 3);
      disable_layers(ALL_LAYERS);
      plan.length = 20;
      for (int k = 0; k < 12; k++) begin
        plan.own_clusters = random_range(1, 20);
        plan.gap = (k == 0) ? 20 : 0;
        stream.push_back(build_event(plan));
      end

      // Answers with their tags while the entries wait the two edges to their retire words
      while (stream[0].first_edge < 0) @(negedge clk);
      foreach (stream[k])
        if (k % 3 == 1) queue_answer(k % NUM_LAYERS, stream[k].tag, 1'b0, stream[0].first_edge + 20 * k + 23);
      wait_input_done();
      drain();
      foreach (stream[k]) begin
        if (stream[k].retire_load_edge != stream[k].last_edge + 5)
          mismatch($sformatf("event tag %0d with every layer disabled: retire word at edge %0d, last own word at %0d",
                             stream[k].tag, stream[k].retire_load_edge, stream[k].last_edge));
      end

      // Behind an entry that waits for an answer, and ahead of an event with requests
      $display("INFO cycle %0d: every layer disabled behind a waiting entry", cycle);
      register_write(ADDR_ANSWER_TIMEOUT, 1000);
      disable_layers('0);
      plan.own_clusters = 18;
      plan.length = 22;
      plan.gap = 30;
      plan_all(next_tag(), 0, 2);
      plan_mode[next_tag()][NUM_LAYERS-1] = 1;
      older = build_event(plan);
      wait_requests_done(older);
      disable_layers(ALL_LAYERS);
      plan.gap = 0;
      blocked = build_event(plan);
      wait_input_done();
      wait_counted_close(blocked);
      disable_layers('0);
      plan_all(next_tag(), 0, 2);
      after = build_event(plan);
      wait_requests_done(after);
      wait_cycles(20);
      if (blocked.retired || after.retired) mismatch("events retired ahead of an older entry");
      queue_answer(NUM_LAYERS - 1, older.tag, 1'b0, cycle + 1);
      wait_input_done();
      drain();
      if (blocked.retire_load_edge > older.retire_edge + 3)
        mismatch($sformatf("event tag %0d with every layer disabled: retire word at edge %0d, the older entry left at %0d",
                           blocked.tag, blocked.retire_load_edge, older.retire_edge));
    endtask

    // Answers on every port in the cycle of an entry's timeout edge r + T. The first entry's own answers come at its
    // r + T and are recorded, the second's at its r + T + 1 and are dropped, and the third entry's answers come in
    // the second entry's timeout cycle and are recorded.
    static task automatic answers_at_timeout_edge();
      event_plan_t plan = default_plan();
      int timeout = 61;
      bench_event on_time;
      bench_event late;
      bench_event third;
      $display("INFO cycle %0d: answers on all %0d ports in the cycle of a timeout", cycle, NUM_LAYERS);
      register_write(ADDR_ANSWER_TIMEOUT, timeout);
      plan.length = 22;
      plan.gap = 30;
      plan_all(next_tag(), 2, timeout);
      on_time = build_event(plan);
      plan.gap = 0;
      plan_all(next_tag(), 2, timeout + 1);
      late = build_event(plan);
      plan_all(next_tag(), 1, 0);
      third = build_event(plan);
      wait_requests_done(late);
      wait_requests_done(third);
      if (third.last_request() >= late.last_request() + timeout)
        mismatch("bench: the third entry's requests end after the second entry's timeout");
      for (int l = 0; l < NUM_LAYERS; l++)
        queue_answer(l, third.tag, planned_error(third.tag, l), late.last_request() + timeout);
      wait_input_done();
      drain();
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (on_time.request_edges[l] < 0 || !on_time.answered[l])
          mismatch($sformatf("bench: event tag %0d has no answer on port %0d at its timeout edge", on_time.tag, l));
        if (late.answered[l])
          mismatch($sformatf("bench: event tag %0d recorded an answer on port %0d after its timeout", late.tag, l));
        if (!third.answered[l])
          mismatch($sformatf("bench: event tag %0d has no answer on port %0d from the other entry's timeout cycle",
                             third.tag, l));
      end
    endtask

    // Repeated answers with the entry's tag around its timeout edge r + T. The last layer stays silent, so the
    // entry times out. A repeat taken at r + T holds the retire word to r + T + 3 although it is dropped, and one
    // taken at r + T + 1 finds the entry timed out and leaves it at r + T + 2.
    static task automatic duplicate_answer_at_timeout();
      event_plan_t plan = default_plan();
      int timeout = 45;
      int silent = NUM_LAYERS - 1;
      plan.length = 22;
      plan.gap = 30;
      $display("INFO cycle %0d: repeated answers around the timeout edge", cycle);
      register_write(ADDR_ANSWER_TIMEOUT, timeout);
      for (int round = 0; round < 4; round++) begin
        bench_event ev;
        answer_send repeats[$];
        logic [31:0] unmatched_before;
        logic [31:0] timed_out_before;
        logic [31:0] unmatched_after;
        logic [31:0] timed_out_after;
        logic [2*NUM_LAYERS-1:0] expected_status;
        int offset = (round == 3) ? 1 : 0;
        int expected_load;
        string what;

        // Read both counters with nothing in flight
        drain();
        counter_read(COUNTER_ANSWERS_UNMATCHED, unmatched_before);
        counter_read(COUNTER_EVENTS_TIMED_OUT, timed_out_before);

        // Answer every layer but the last soon after its request
        plan_all(next_tag(), 0, 2);
        plan_mode[next_tag()][silent] = 1;
        ev = build_event(plan);
        wait_requests_done(ev);

        // Repeat answered layers with the opposite error flag: none, layer 0, every answered layer, layer 0 late
        for (int l = 0; l < silent; l++) begin
          if (round == 0 || (round != 2 && l != 0)) continue;
          repeats.push_back(queued_answer(l, ev.tag, !plan_error[ev.tag][l], ev.last_request() + timeout + offset));
        end
        case (round)
          0: what = "no answer at r + T";
          1: what = "repeat on port 0 at r + T";
          2: what = $sformatf("repeats on ports 0 to %0d at r + T", silent - 1);
          default: what = "repeat on port 0 at r + T + 1";
        endcase
        wait_retired(ev);
        wait_input_done();
        drain();

        // Check the repeats' handshakes, the load edge and status of the retire word, and both counters
        foreach (repeats[i])
          if (repeats[i].handshake_edge != ev.last_request() + timeout + offset)
            mismatch($sformatf("bench: repeat on port %0d taken at edge %0d, planned %0d", repeats[i].port,
                               repeats[i].handshake_edge, ev.last_request() + timeout + offset));
        expected_load = ev.last_request() + timeout + ((round == 1 || round == 2) ? 3 : 2);
        for (int l = 0; l < NUM_LAYERS; l++) begin
          if (l == silent) expected_status[2*l +: 2] = STATUS_NO_ANSWER;
          else expected_status[2*l +: 2] = plan_error[ev.tag][l] ? STATUS_ERROR : STATUS_OKAY;
        end
        if (ev.retire_load_edge != expected_load)
          mismatch($sformatf("event tag %0d, %s: retire word loaded at edge r + T + %0d, expected r + T + %0d", ev.tag,
                             what, ev.retire_load_edge - (ev.last_request() + timeout),
                             expected_load - (ev.last_request() + timeout)));
        if (last_retire_status != expected_status)
          mismatch($sformatf("event tag %0d, %s: retire status %b, expected %b", ev.tag, what, last_retire_status,
                             expected_status));
        counter_read(COUNTER_ANSWERS_UNMATCHED, unmatched_after);
        counter_read(COUNTER_EVENTS_TIMED_OUT, timed_out_after);
        if (int'(unmatched_after - unmatched_before) != repeats.size())
          mismatch($sformatf("event tag %0d, %s: ANSWERS_UNMATCHED rose by %0d, expected %0d", ev.tag, what,
                             unmatched_after - unmatched_before, repeats.size()));
        if (timed_out_after - timed_out_before != 1)
          mismatch($sformatf("event tag %0d, %s: EVENTS_TIMED_OUT rose by %0d, expected 1", ev.tag, what,
                             timed_out_after - timed_out_before));
        $display("INFO event tag %0d, %s: retire word at r + T + %0d, status %b", ev.tag, what,
                 ev.retire_load_edge - (ev.last_request() + timeout), last_retire_status);
      end
    endtask

    // Events of 22 clusters back to back, with both neighbours in step. Each event's requests go out in ascending
    // layer order on consecutive edges, 22 edges after the previous event's.
    static task automatic requests_back_to_back();
      bench_event stream[$];
      int count = 16;
      $display("INFO cycle %0d: %0d events of 22 clusters back to back", cycle, count);
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      disable_layers('0);
      for (int k = 0; k < count; k++) begin
        event_plan_t plan = default_plan();
        plan.own_clusters = 22;
        plan.length = 22;
        plan.neighbour_clusters[SIDE_WEST] = 22;
        plan.neighbour_clusters[SIDE_EAST] = 22;
        plan.gap = (k == 0) ? 30 : 0;
        stream.push_back(build_event(plan));
      end
      wait_input_done();
      drain();
      foreach (stream[k]) begin
        for (int l = 1; l < NUM_LAYERS; l++) begin
          if (stream[k].request_edges[l] != stream[k].request_edges[0] + l)
            mismatch($sformatf("event tag %0d: layer %0d request at edge %0d, layer 0 at %0d", stream[k].tag, l,
                               stream[k].request_edges[l], stream[k].request_edges[0]));
        end
        if (stream[k].latency < 0 || stream[k].latency > 29)
          mismatch($sformatf("event tag %0d: first request %0d edges after edge 0, bound 29", stream[k].tag,
                             stream[k].latency));
        if (k > 0 && stream[k].request_edges[0] != stream[k-1].request_edges[0] + 22)
          mismatch($sformatf("event tag %0d: first request at edge %0d, the previous event's at %0d", stream[k].tag,
                             stream[k].request_edges[0], stream[k-1].request_edges[0]));
      end
    endtask

    // Sustained workload with a set of layers disabled and one readout silent, or none. A run that is not judged
    // only reports its figures.
    static task automatic disabled_workload(input logic [NUM_LAYERS-1:0] set, input int silent, input int count,
                                            input string prefix, input string label, input bit judged);
      silent_layer = silent;
      figure_prefix = prefix;
      figure_label = label;
      figures_reported_only = !judged;
      measured_first_edge = -1;
      measured_sum = 0;
      measured_events = 0;
      share_latency_max = 0;
      request_latency_max = 0;
      request_latency_bound = 30;
      timing_checks = 1'b1;
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      register_write(ADDR_ANSWER_TIMEOUT, ANSWER_TIMEOUT_RESET);

      // Release 1.1 has no LAYER_DISABLE, so a run that disables nothing leaves the register alone
      if (set != '0) disable_layers(set);
      check_clu_ready = judged;
      measuring = 1'b1;
      if (silent >= 0 && set[silent])
        $display("INFO cycle %0d: %0d events, readout of layer %0d silent and disabled", cycle, count, silent);
      else if (silent >= 0)
        $display("INFO cycle %0d: %0d events, readout of layer %0d silent and in service", cycle, count, silent);
      else $display("INFO cycle %0d: %0d events with LAYER_DISABLE %b", cycle, count, set);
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
      $display("%s %sshare_latency_cycles %0d", figure_label, figure_prefix, share_latency_max);
      $display("%s %srequest_latency_cycles %0d", figure_label, figure_prefix, request_latency_max);
      if (share_latency_max > 4 && judged) mismatch($sformatf("share latency %0d edges, bound 4", share_latency_max));
      if (measuring) mismatch("throughput window never closed");
      silent_layer = -1;
      figure_prefix = "";
      figure_label = "FIGURE";
      figures_reported_only = 1'b0;
      request_latency_bound = 29;
    endtask

    // Sustained workload with one readout silent: disabled, or left in service to measure release 1.1
    static task automatic silent_workload(input bit disable_silent, input int layer = 0, input int count = 160,
                                          input string prefix = "silent_", input string label = "FIGURE");
      disabled_workload(disable_silent ? NUM_LAYERS'(1) << layer : '0, layer, count, prefix, label, disable_silent);
    endtask

    // Sustained workload with only some layers in service, every readout answering
    static task automatic layers_workload(input logic [NUM_LAYERS-1:0] set, input int count, input string prefix);
      disabled_workload(set, -1, count, prefix, "INFO", 1'b1);
    endtask

    // Release 1.1 with layer 0's readout silent, for the figure before the disable
    static task automatic test_silent_before();
      load_tables(1'b0);
      silent_workload(1'b0);
      finish_test();
    endtask

    // Offset of a close from the handshake of the write whose window it fell in, and the value that it took:
    // 1 the new one, 0 the old one, -1 where it fell in no window or the two values give the same result
    static function automatic int lane_copy_outcome(bench_event ev, int layer, output int offset);
      logic [31:0] early;
      logic [31:0] late;
      mask_t masks[2];
      candidate_queue_t seeds;
      cluster_queue_t none;
      int address = ADDR_LAYER + 4 * layer;
      offset = 0;
      if (!ev.fresh_close || ev.request_edges[layer] < 0 || !value_at(address, ev.close_edge, early, late)) return -1;
      foreach (changes[i])
        if (changes[i].address == address && changes[i].start <= ev.close_edge && changes[i].finish >= ev.close_edge)
          offset = ev.close_edge - changes[i].start;
      seeds = top_seeds(event_candidates(ev.own, ev.variants[0].cuts, none, none));
      for (int v = 0; v < 2; v++) begin
        masks[v] = '0;
        foreach (seeds[i])
          masks[v] |= seed_mask(seeds[i], layer, layer_constants((v == 0) ? early : late), ev.variants[0].tables);
      end
      if (masks[0] == masks[1]) return -1;
      return ev.request_masks[layer] == masks[1];
    endfunction

    static function automatic void note_offset(int outcome, int offset, inout int old_latest, inout int new_earliest,
                                               inout int count[2]);
      if (outcome < 0) return;
      count[outcome]++;
      if (outcome == 0 && offset > old_latest) old_latest = offset;
      if (outcome == 1 && offset < new_earliest) new_earliest = offset;
    endfunction

    // LAYER_DISABLE and the top layer's LAYER_l rewritten in turn while events close every 20 cycles, each write timed
    // so that its handshake falls 0 to 6 edges before a close. A close in a write's window may take either value, but
    // the two registers follow one rule, so one offset must separate the closes that took the old value from the
    // others.
    static task automatic disable_at_close_edges();
      bench_event stream[$];
      int latest[2] = '{-1000, -1000};
      int earliest[2] = '{1000, 1000};
      int disable_count[2] = '{0, 0};
      int lane_count[2] = '{0, 0};
      int handshake_delay = 3;
      int close_edges[$];
      int position;
      logic [31:0] lane_values[2];
      $display("INFO cycle %0d: LAYER_DISABLE and LAYER_%0d rewritten next to close edges", cycle, NUM_LAYERS - 1);
      register_write(ADDR_ANSWER_TIMEOUT, ANSWER_TIMEOUT_RESET);
      disable_layers('0);
      lane_values[0] = {8'h0, 8'd2, 8'd40, 8'd3};
      lane_values[1] = {8'h0, 8'd40, 8'd64, 8'd48};
      register_write(ADDR_LAYER + 4 * (NUM_LAYERS - 1), lane_values[0]);

      // Events of 20 and 21 words, so that closes fall on both parities of the aclk edges
      for (int k = 0; k < 72; k++) begin
        event_plan_t plan = default_plan();
        plan.own_clusters = random_range(4, 16);
        plan.length = 20 + k % 2;
        stream.push_back(build_event(plan));
      end
      while (stream[0].first_edge < 0) @(negedge clk);

      // Each close is three edges after the event's last word while the stream runs without a gap
      position = stream[0].first_edge;
      foreach (stream[k]) begin
        position += 20 + k % 2;
        close_edges.push_back(position + 2);
      end
      for (int k = 2; k < 70; k++) begin
        int start = close_edges[k] - (k / 2) % 7 - handshake_delay;
        if (start <= cycle) continue;
        wait_cycles(start - cycle);
        if (k % 2 == 0) begin
          logic [NUM_LAYERS-1:0] set = random_disable_set((k / 2) % 2);
          set[NUM_LAYERS-1] = 1'b0;
          disable_layers(set);
        end else begin
          register_write(ADDR_LAYER + 4 * (NUM_LAYERS - 1), lane_values[(k / 2) % 2]);
        end
        handshake_delay = axi_last_complete_edge - start;
      end
      wait_input_done();
      drain();
      disable_layers('0);

      // Outcomes by offset from the write's handshake, for each register
      foreach (stream[i]) begin
        int offset;
        int outcome;
        if (stream[i].disable_in_window && stream[i].disable_change >= 0)
          note_offset(stream[i].disable_took_new, stream[i].close_edge - changes[stream[i].disable_change].start,
                      latest[0], earliest[0], disable_count);
        outcome = lane_copy_outcome(stream[i], NUM_LAYERS - 1, offset);
        note_offset(outcome, offset, latest[1], earliest[1], lane_count);
      end
      $display("INFO copy edge of LAYER_DISABLE: %0d closes in a write's window took the old value (offsets up to %0d), %0d the new one (from %0d)",
               disable_count[0], latest[0], disable_count[1], earliest[0]);
      $display("INFO copy edge of LAYER_%0d: %0d closes in a write's window took the old value (offsets up to %0d), %0d the new one (from %0d)",
               NUM_LAYERS - 1, lane_count[0], latest[1], lane_count[1], earliest[1]);
      if (disable_count[0] == 0 || disable_count[1] == 0 || lane_count[0] == 0 || lane_count[1] == 0)
        mismatch("bench: the closes in the writes' windows did not take both values of each register");
      else if (latest[0] >= earliest[0] || latest[1] >= earliest[1] || latest[0] >= earliest[1] || latest[1] >= earliest[0])
        mismatch($sformatf("copies at close: LAYER_DISABLE old up to offset %0d and new from %0d, LAYER_%0d old up to %0d and new from %0d",
                           latest[0], earliest[0], NUM_LAYERS - 1, latest[1], earliest[1]));
    endtask

    // Random disable sets between batches of events under backpressure
    static task automatic disable_under_backpressure();
      $display("INFO cycle %0d: disable sets under backpressure", cycle);
      req_ready_percent = 60;
      ret_ready_percent = 50;
      share_ready_percent[SIDE_WEST] = 75;
      share_ready_percent[SIDE_EAST] = 70;
      for (int batch = 0; batch < 6; batch++) begin
        logic [NUM_LAYERS-1:0] set;
        if (batch == 0) set = NUM_LAYERS'(1);
        else if (batch == 3) set = ALL_LAYERS;
        else set = random_disable_set(batch % 2);
        disable_layers(set);
        for (int k = 0; k < 8; k++) begin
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
        wait_input_done();
        drain();
      end
      disable_layers('0);
      req_ready_percent = 100;
      ret_ready_percent = 100;
      share_ready_percent[SIDE_WEST] = 100;
      share_ready_percent[SIDE_EAST] = 100;
    endtask

    // Two events of 20 words, each with its own disable set, the second's requests held behind the first's. req_ready
    // rises so that the first event's last request is taken at an offset from the edge at which the second's is ready.
    static task automatic held_pair(input logic [NUM_LAYERS-1:0] first_set, input logic [NUM_LAYERS-1:0] second_set,
                                    input int offset);
      event_plan_t plan = default_plan();
      bench_event first;
      bench_event second;
      int first_layers[$];
      int second_first;
      int top;
      bit direct;
      int ready_edge;
      int release_edge;
      int back_to_back;
      int expected;
      int slack;
      int taken;
      string allowed;
      for (int l = 0; l < NUM_LAYERS; l++) if (!first_set[l]) first_layers.push_back(l);
      top = first_layers[first_layers.size() - 1];
      direct = loaded_direct(first_set, top);
      second_first = next_enabled(second_set, -1);
      register_write(ADDR_LAYER_DISABLE, 32'(first_set));

      // Queue the events with roads in separate halves of the sector
      plan.own_clusters = 12;
      plan.length = 20;
      plan.edge_percent = 0;
      plan.phi_high = 1700;
      first = build_event(plan);
      plan.phi_low = 2400;
      plan.phi_high = 4095;
      second = build_event(plan);

      // Hold req_ready low from before the first event's first request, and change the set after its close
      while (first.last_edge < 0) @(negedge clk);
      req_held_from = first.last_edge + 20;
      req_held_until = first.last_edge + 1000;
      if (second_set != first_set) begin
        wait_cycles(4);
        register_write(ADDR_LAYER_DISABLE, 32'(second_set));
        if (axi_last_response_edge >= first.last_edge + 23)
          mismatch($sformatf("bench: LAYER_DISABLE write answered at edge %0d, after the close at %0d",
                             axi_last_response_edge, first.last_edge + 23));
      end

      // Release req_ready once the second event's last word fixes its close
      while (second.last_edge < 0) @(negedge clk);
      ready_edge = second.last_edge + 26 + int'(second_set[0]);
      release_edge = ready_edge - first_layers.size() + offset;
      req_held_until = release_edge;
      wait_requests_done(second);
      $display("INFO cycle %0d: tags %0d and %0d, LAYER_DISABLE %b then %b, req_ready low from %0d to %0d, first requests at %0d and %0d",
               cycle, first.tag, second.tag, first_set, second_set, req_held_from, release_edge - 1,
               first.request_edges[first_layers[0]], second.request_edges[second_first]);

      // Check the first requests against the release edge
      back_to_back = release_edge + first_layers.size();
      expected = (ready_edge > back_to_back) ? ready_edge : back_to_back;
      slack = (ready_edge <= back_to_back && (second_set[0] || direct)) ? 1 : 0;
      taken = second.request_edges[second_first];
      if (first.disabled != first_set || second.disabled != second_set)
        mismatch($sformatf("events tag %0d and %0d: requests for LAYER_DISABLE %b and %b, written %b and %b", first.tag,
                           second.tag, first.disabled, second.disabled, first_set, second_set));
      if (second.last_edge != first.last_edge + 20)
        mismatch($sformatf("event tag %0d: last word at edge %0d, 20 after the previous one's at %0d expected",
                           second.tag, second.last_edge, first.last_edge));
      if (first.request_edges[first_layers[0]] != release_edge)
        mismatch($sformatf("event tag %0d: first request at edge %0d, req_ready rose at %0d", first.tag,
                           first.request_edges[first_layers[0]], release_edge));
      if (slack > 0) allowed = $sformatf("%0d or %0d", expected, expected + 1);
      else allowed = $sformatf("%0d", expected);
      if (taken < expected || taken > expected + slack)
        mismatch($sformatf("event tag %0d (LAYER_DISABLE %b after %b): first request at edge %0d, expected %s (previous event's last at %0d, own close plus %0d at %0d)",
                           second.tag, second_set, first_set, taken, allowed, back_to_back - 1,
                           23 + int'(second_set[0]), ready_edge));

      // Check that a mask of the wrong event could not pass
      if (first.candidates.size() == 0 || second.candidates.size() == 0)
        mismatch($sformatf("bench: no outcome of events tag %0d and %0d to compare", first.tag, second.tag));
      else begin
        for (int l = 0; l < NUM_LAYERS; l++) begin
          if (first.candidates[0].option_masks[l][0] == second.candidates[0].option_masks[second_first][0])
            mismatch($sformatf("bench: events tag %0d and %0d have one mask for layers %0d and %0d", first.tag,
                               second.tag, l, second_first));
        end
      end
      drain();
    endtask

    // Requests of an event held behind those of the event closed 20 cycles before it. Back to back, its first
    // request may come one edge late only where its layer 0 is disabled or the previous event's last request was
    // loaded straight from its lane.
    static task automatic requests_behind_held_event();
      int offsets[4] = '{-1, 0, 1, 4};
      int bready_before = bready_percent;
      $display("INFO cycle %0d: requests held behind those of the previous event, every disable set", cycle);
      configure(1'b0, 1'b1, SHARE_TIMEOUT_RESET, 8, 6);

      // Take every write response at once, so that each disable set is written between the two closes
      bready_percent = 100;
      for (int value = 0; value < (1 << NUM_LAYERS) - 1; value++) begin
        foreach (offsets[k]) held_pair(NUM_LAYERS'(value), NUM_LAYERS'(value), offsets[k]);
        held_pair(NUM_LAYERS'(value), random_disable_set(1'b0), 1);
        held_pair(NUM_LAYERS'(value), random_disable_set(1'b1), 1);
      end
      req_held_from = -1;
      req_held_until = -1;
      bready_percent = bready_before;
      disable_layers('0);
    endtask

    // Two entries of one tag after a tag error: the answer goes to the entry whose request was taken
    static task automatic repeated_tag_with_disable();
      cluster_queue_t own;
      bench_event first;
      bench_event second;
      int repeated = next_tag();
      $display("INFO cycle %0d: two entries of tag %0d, layer 1 disabled in the older", cycle, repeated);
      disable_layers(NUM_LAYERS'(2));
      plan_all(repeated, 1, 0);
      for (int i = 0; i < 12; i++) own.push_back(random_cluster(0));
      first = submit_own(padded(own, 22), repeated, 20, "repeated tag");
      wait_requests_done(first);
      disable_layers('0);
      second = submit_own(padded(own, 22), repeated, 10, "repeated tag");
      wait_requests_done(second);
      queue_answer(1, repeated, 1'b1, cycle + 1);
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (l == 1) continue;
        queue_answer(l, repeated, l == 2, cycle + 3);
        queue_answer(l, repeated, l == 2, cycle + 5);
      end
      wait_input_done();
      drain();
    endtask

    // ----------------------------------------------------------------------------------------------
    // Close edges at the full share rate, and the first event after a reset

    static function automatic cluster_t kept_cluster();
      return make_cluster(random_range(8, 1023), random_range(256, 767), random_range(0, 4095), random_range(6, 63));
    endfunction

    // Event of N kept clusters here, and N clusters from each neighbour, all forwarded. The neighbours keep their
    // own schedule: event k's share words are taken at edges Nk + 4 to Nk + N + 3 from the series' first own word,
    // whether or not this sector's input has slipped.
    static function automatic bench_event full_share_event(int size, int index, bench_event first, bit measured);
      cluster_queue_t own;
      bench_event ev;
      for (int i = 0; i < size; i++) own.push_back(kept_cluster());
      ev = submit_own(own, -1, 0, $sformatf("full sharing of %0d", size));
      ev.measured = measured;
      if (first == null) first = ev;
      for (int s = 0; s < 2; s++) begin
        ev.neighbour_size[s] = size;
        ev.sends_to_us[s] = 1'b1;
        for (int i = 0; i < size; i++)
          submit_share(s, ev, neighbour_cluster(s), i == size - 1, 1'b0, size * index + 4 + i, first);
      end
      return ev;
    endfunction

    static function automatic bit stimulus_pending();
      if (own_queue.size() > 0 || own_current != null) return 1'b1;
      for (int s = 0; s < 2; s++) if (share_queue[s].size() > 0 || share_current[s] != null) return 1'b1;
      return 1'b0;
    endfunction

    // Events back to back on all three inputs, with no backpressure expected anywhere
    static task automatic full_share_series(input int size, input int count);
      bench_event series[$];
      string names[3] = '{"clu_ready", "shw_in_ready", "she_in_ready"};
      int low_cycles[3] = '{0, 0, 0};
      int first_low[3] = '{-1, -1, -1};
      int worst = 0;
      int late = 0;
      figure_prefix = $sformatf("share_rate_%0d_", size);
      measured_first_edge = -1;
      measured_sum = 0;
      measured_events = 0;
      measuring = 1'b1;
      $display("INFO cycle %0d: %0d events of %0d clusters, every cluster shared on both sides", cycle, count, size);
      for (int k = 0; k < count; k++) begin
        bit measured = (k >= 2 && k < count - 2);
        if (measured) begin
          measured_sum += (size > 22) ? size : 22;
          measured_events++;
        end
        series.push_back(full_share_event(size, k, (k == 0) ? null : series[0], measured));
      end

      // Count cycles of ready low from the first own word until every word is taken
      while (series[0].first_edge < 0) @(negedge clk);
      while (stimulus_pending()) begin
        bit ready[3];
        ready[0] = clu_ready;
        ready[1] = shw_in_ready;
        ready[2] = she_in_ready;
        for (int i = 0; i < 3; i++) begin
          if (ready[i]) continue;
          low_cycles[i]++;
          if (first_low[i] < 0) first_low[i] = cycle + 1;
        end
        @(negedge clk);
      end
      drain();

      // Edge 0 is the later of this sector's last word and the neighbours' last words at their own inputs
      foreach (series[k]) begin
        bench_event ev = series[k];
        int edge0 = ev.last_edge;
        int latency;
        if (series[0].first_edge + size * k + size - 1 > edge0) edge0 = series[0].first_edge + size * k + size - 1;
        if (ev.request_edges[0] < 0) begin
          mismatch($sformatf("event %0d of %0d clusters (tag %0d): no layer 0 request", k, size, ev.tag));
          continue;
        end
        latency = ev.request_edges[0] - edge0;
        if (latency > worst) worst = latency;
        if (latency > 29) begin
          late++;
          if (late <= 5)
            mismatch($sformatf("event %0d of %0d clusters (tag %0d): first request at edge %0d after edge 0, interface 29",
                               k, size, ev.tag, latency));
        end
      end
      if (late > 0) mismatch($sformatf("%0d of %0d events of %0d clusters missed edge 29", late, count, size));
      for (int i = 0; i < 3; i++) begin
        $display("FIGURE share_rate_%0d_%s_low_cycles %0d", size, names[i], low_cycles[i]);
        if (low_cycles[i] > 0)
          mismatch($sformatf("%0d events of %0d clusters: %s low in %0d cycles, first before edge %0d", count, size,
                             names[i], low_cycles[i], first_low[i]));
      end
      $display("FIGURE share_rate_%0d_request_latency_cycles %0d", size, worst);
      if (measuring) mismatch("throughput window never closed");
      measuring = 1'b0;
      figure_prefix = "";
    endtask

    // Run 13: sustained sharing of every cluster on both sides. +share_rate_events=K shortens the run to K events
    // of 22 clusters and half as many of 28 and of 40.
    static task automatic test_share_rate();
      int events = 500;
      int longer_events = 150;
      if ($value$plusargs("share_rate_events=%d", events)) longer_events = (events + 1) / 2;
      if (longer_events < 5) begin
        mismatch($sformatf("share_rate_events=%0d leaves no events to measure, at least 9 needed", events));
        return;
      end
      window_west = 800;
      window_east = 800;
      configure(1'b1, 1'b0, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);
      answer_delay_low = 4;
      answer_delay_high = 12;
      full_share_series(22, events);
      full_share_series(28, longer_events);
      full_share_series(40, longer_events);
      finish_test();
    endtask

    // Masks of a set of seeds with the present constants and tables
    static function automatic void seed_masks(candidate_queue_t seeds, output mask_t masks[NUM_LAYERS]);
      layer_constants_t constants[NUM_LAYERS];
      for (int l = 0; l < NUM_LAYERS; l++) constants[l] = layer_constants(layer_value[l]);
      event_masks(seeds, constants, current_tables(), masks);
    endfunction

    // Late words of a timed-out west side across the previous close. Event P has one own word at edge p, event A
    // one own word at p + 2. The own word reaches the sorter three edges after its handshake (edge 26 against
    // c + 23 with no side enabled), so P times out and closes at p + 3 + SHARE_TIMEOUT, and A closes 20 cycles
    // later. A share word taken at edge h is inserted at h + 2, so A's third west word is taken at A's close - 2.
    // The stale words of P run up to A's first word, one a cycle.
    static task automatic late_word_case(input int stale_words);
      cluster_queue_t own;
      bench_event previous;
      bench_event following;
      share_send items[$];
      int planned[$];
      cluster_t west[4];
      candidate_queue_t others;
      candidate_queue_t third_only;
      mask_t other_masks[NUM_LAYERS];
      mask_t third_masks[NUM_LAYERS];
      mask_t visible[NUM_LAYERS];
      bit sensitive = 1'b0;
      logic [31:0] stale_before;
      logic [31:0] stale_after;
      int p;
      int close_previous;
      int close_following;
      int first_stale;
      int expected_stale = stale_words + 1;

      // A's west words: only the third reaches into the sector
      west[0] = make_cluster(900, 500, 3600, 20);
      west[1] = make_cluster(880, 520, 3610, 20);
      west[3] = make_cluster(860, 540, 3620, 20);
      own.push_back(make_cluster(310, 520, 2600, 40));
      foreach (own[i]) others.push_back(make_candidate(own[i], SOURCE_OWN, i));
      others.push_back(make_candidate(west[0], SOURCE_WEST, 0));
      others.push_back(make_candidate(west[1], SOURCE_WEST, 1));
      seed_masks(others, other_masks);
      for (int et = 100; et <= 1000 && !sensitive; et += 20) begin
        west[2] = make_cluster(et, 500, 4093, 20);
        third_only.delete();
        third_only.push_back(make_candidate(west[2], SOURCE_WEST, 2));
        seed_masks(third_only, third_masks);
        for (int l = 0; l < NUM_LAYERS; l++) begin
          visible[l] = third_masks[l] & ~other_masks[l];
          if (visible[l] != '0) sensitive = 1'b1;
        end
      end
      if (!sensitive) mismatch("no third west word found whose road adds a module to event A");

      counter_read(COUNTER_SHARE_STALE_W, stale_before);
      own.delete();
      own.push_back(make_cluster(300, 500, 2000, 40));
      previous = submit_own(own, -1, 10, "late word, event P");
      own.delete();
      own.push_back(make_cluster(310, 520, 2600, 40));
      following = submit_own(own, -1, 1, "late word, event A");

      // Offsets from P's own word: P closes at +6 with SHARE_TIMEOUT 3, A at +26, A's first west word at +22
      close_previous = 3 + share_timeout();
      close_following = close_previous + 20;
      first_stale = close_following - 4 - stale_words;
      previous.neighbour_size[SIDE_WEST] = stale_words;
      previous.sends_to_us[SIDE_WEST] = 1'b1;
      following.neighbour_size[SIDE_WEST] = 4;
      following.sends_to_us[SIDE_WEST] = 1'b1;
      for (int i = 0; i < stale_words; i++) begin
        submit_share(SIDE_WEST, previous, neighbour_cluster(SIDE_WEST), i == stale_words - 1, 1'b0, first_stale + i);
        items.push_back(share_queue[SIDE_WEST][$]);
        planned.push_back(first_stale + i);
      end
      for (int i = 0; i < 4; i++) begin
        submit_share(SIDE_WEST, following, west[i], 1'b0, 1'b0, close_following - 4 + i, previous);
        items.push_back(share_queue[SIDE_WEST][$]);
        planned.push_back(close_following - 4 + i);
      end
      wait_input_done();
      drain();
      counter_read(COUNTER_SHARE_STALE_W, stale_after);

      // Edges as planned, counted from P's own word
      p = previous.first_edge;
      $display("INFO %0d stale words: P's own word at edge %0d, A's at %0d; planned closes P %0d, A %0d", stale_words,
               p, following.first_edge, p + close_previous, p + close_following);
      $display("INFO %0d stale words: P's west words at edges %0d to %0d, A's at %0d to %0d, A's third at %0d",
               stale_words, p + first_stale, p + first_stale + stale_words - 1, p + close_following - 4,
               p + close_following - 1, p + close_following - 2);
      if (following.first_edge != p + 2)
        mismatch($sformatf("A's own word taken at edge %0d, planned %0d", following.first_edge, p + 2));
      foreach (items[i])
        if (items[i].handshake_edge != p + planned[i])
          mismatch($sformatf("west word %0d taken at edge %0d, planned %0d", i, items[i].handshake_edge, p + planned[i]));
      if (previous.request_edges[0] - 23 != p + close_previous)
        mismatch($sformatf("P closed at edge %0d (first request at %0d), planned %0d", previous.request_edges[0] - 23,
                           previous.request_edges[0], p + close_previous));
      if (following.request_edges[0] - 23 != p + close_following)
        mismatch($sformatf("A closed at edge %0d (first request at %0d), planned %0d", following.request_edges[0] - 23,
                           following.request_edges[0], p + close_following));
      $display("INFO %0d stale words: closes seen at P %0d, A %0d", stale_words, previous.request_edges[0] - 23,
               following.request_edges[0] - 23);

      // A's third west word is in A, and P's words and A's fourth are stale
      for (int l = 0; l < NUM_LAYERS; l++)
        if ((following.request_masks[l] & visible[l]) != visible[l])
          mismatch($sformatf("%0d stale words: road of A's third west word missing from A's layer %0d mask %s", stale_words,
                             l, mask_text(following.request_masks[l])));
      $display("INFO %0d stale words: SHARE_STALE_W rose by %0d", stale_words, stale_after - stale_before);
      if (stale_after - stale_before != expected_stale)
        mismatch($sformatf("%0d stale words: SHARE_STALE_W rose by %0d, expected %0d (P's words and A's fourth)",
                           stale_words, stale_after - stale_before, expected_stale));
    endtask

    // Run 14: a late word of a timed-out side across the previous close, and the same one edge later
    static task automatic test_share_late();
      configure(1'b0, 1'b1, 3, 8, 6);
      register_write(ADDR_CONTROL, 32'h1);
      load_tables(1'b0);
      $display("INFO cycle %0d: 17 stale west words, the first at the head in P's close cycle", cycle);
      late_word_case(17);
      $display("INFO cycle %0d: 16 stale west words, the first one edge later", cycle);
      late_word_case(16);
      finish_test();
    endtask

    // Masks of an event of own words and one side's clusters, with the present settings
    static function automatic void side_masks(cluster_queue_t own, int side, cluster_queue_t shared,
                                              output mask_t masks[NUM_LAYERS]);
      cluster_queue_t none;
      layer_constants_t constants[NUM_LAYERS];
      for (int l = 0; l < NUM_LAYERS; l++) constants[l] = layer_constants(layer_value[l]);
      if (side == SIDE_WEST) masks_from_clusters(own, current_cuts(), shared, none, constants, current_tables(), masks);
      else masks_from_clusters(own, current_cuts(), none, shared, constants, current_tables(), masks);
    endfunction

    // Module bits that a side's extra clusters, arriving ahead of its others, add to an event's masks
    static function automatic int added_modules(cluster_queue_t own, int side, cluster_queue_t extra,
                                                cluster_queue_t others);
      cluster_queue_t all = extra;
      mask_t with_extra[NUM_LAYERS];
      mask_t without[NUM_LAYERS];
      int bits = 0;
      foreach (others[i]) all.push_back(others[i]);
      side_masks(own, side, all, with_extra);
      side_masks(own, side, others, without);
      for (int l = 0; l < NUM_LAYERS; l++) bits += $countones(with_extra[l] & ~without[l]);
      return bits;
    endfunction

    // Hold every request of an event to the masks of its own words and one side's clusters
    static function automatic void check_side_masks(bench_event ev, int side, cluster_queue_t shared, string what);
      mask_t expected[NUM_LAYERS];
      side_masks(ev.own, side, shared, expected);
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (ev.request_edges[l] < 0) mismatch($sformatf("%s: no layer %0d request", what, l));
        else if (ev.request_masks[l] != expected[l])
          mismatch($sformatf("%s: layer %0d mask %s, expected %s from the own word and %0d %s clusters", what, l,
                             mask_text(ev.request_masks[l]), mask_text(expected[l]), shared.size(), side_name(side)));
      end
    endfunction

    // First event after a reset: the opening neighbour's N words are taken from edge 5 - N to edge 4, the other side,
    // if enabled, sends only its end word at edge 4, and this sector's only word is taken at edge 0.
    static task automatic first_event_case(input int control, input int size, input int reset_length, inout int worst,
                                           input int opener = SIDE_WEST);
      cluster_queue_t own;
      cluster_queue_t shared;
      cluster_queue_t none;
      bench_event ev;
      share_send items[$];
      int other = 1 - opener;
      int edge0;
      int latency;
      int visible;
      string when = (reset_length > 0) ? $sformatf("rst_n of %0d cycles", reset_length) : "power-up";
      if (control != int'(control_value)) register_write(ADDR_CONTROL, control);
      if (reset_length > 0) begin
        drain();
        clk_reset(reset_length);
      end

      // Place the own word by its gap, counted from the next falling edge
      @(posedge clk);
      #(period_ns / 4.0);
      edge0 = cycle + size + 12;
      own.push_back(make_cluster(300, 500, 2000, 40));

      // Draw the opener's clusters. East openers draw again until the clusters add a module to the own word's
      // masks, because the mask check cannot otherwise tell whether they went in.
      for (int draw = 0; draw < 20; draw++) begin
        shared.delete();
        for (int i = 0; i < size; i++) shared.push_back(neighbour_cluster(opener));
        visible = added_modules(own, opener, shared, none);
        if (visible > 0 || opener == SIDE_WEST) break;
      end
      if (opener == SIDE_EAST && visible == 0)
        mismatch("no draw of east clusters adds a module to the own word's masks");
      ev = submit_own(own, -1, edge0 - cycle - 1, "first event");
      ev.neighbour_size[opener] = size;
      ev.sends_to_us[opener] = 1'b1;
      for (int i = 0; i < size; i++) begin
        submit_share(opener, ev, shared[i], i == size - 1, 1'b0, 0, null, edge0 + 5 - size + i);
        items.push_back(share_queue[opener][$]);
      end
      if (control[other]) begin
        ev.sends_to_us[other] = 1'b1;
        submit_share(other, ev, cluster_t'(0), 1'b1, 1'b1, 0, null, edge0 + 4);
        items.push_back(share_queue[other][$]);
      end
      $display("INFO cycle %0d: first event after %s, CONTROL %0d, %0d %s words at edges %0d to %0d, own word at %0d",
               cycle, when, control, size, side_name(opener), edge0 + 5 - size, edge0 + 4, edge0);
      $display("INFO the %s clusters add %0d module bits to the own word's masks", side_name(opener), visible);
      wait_input_done();
      drain();

      if (ev.first_edge != edge0) mismatch($sformatf("own word taken at edge %0d, planned %0d", ev.first_edge, edge0));
      foreach (items[i])
        if (items[i].handshake_edge != items[i].absolute_edge)
          mismatch($sformatf("%s word %0d taken at edge %0d, planned %0d", side_name(items[i].side), i,
                             items[i].handshake_edge, items[i].absolute_edge));
      if (ev.request_edges[0] < 0) begin
        mismatch($sformatf("first event after %s: no layer 0 request", when));
        return;
      end
      check_side_masks(ev, opener, shared, $sformatf("first event after %s, CONTROL %0d", when, control));
      latency = ev.request_edges[0] - edge0;
      if (latency > worst) worst = latency;
      $display("INFO first event after %s, CONTROL %0d, N %0d: first request at edge %0d after edge 0", when, control,
               size, latency);
      if (latency > 29)
        mismatch($sformatf("first event after %s, CONTROL %0d, N %0d: first request at edge %0d after edge 0, interface 29",
                           when, control, size, latency));
    endtask

    // Restart after rst_n. The west neighbour's three clusters and end word of tag T - 1 open T - 1, and the own word
    // of T restarts the event when it reaches the sorter, so T - 1's clusters are dropped without a count. With
    // end_at_restart the T - 1 end word is taken at edge 1, which puts it at the head of the west queue at the
    // restart edge, where it is dropped and counted as stale. T's three west words follow at edges 2 to 4.
    static task automatic restart_case(input int reset_length, input bit end_at_restart);
      cluster_queue_t own;
      cluster_queue_t older_clusters;
      cluster_queue_t west;
      cluster_queue_t none;
      bench_event older;
      bench_event ev;
      share_send items[$];
      share_send kept[$];
      logic [31:0] stale_before;
      logic [31:0] stale_after;
      int first_older = end_at_restart ? -2 : -9;
      int expected_stale = end_at_restart ? 1 : 0;
      int older_visible;
      int west_visible;
      int edge0;
      string what = $sformatf("restart after rst_n of %0d cycles, T - 1 end word at edge %0d", reset_length,
                              first_older + 3);
      if (control_value != 32'h1) register_write(ADDR_CONTROL, 32'h1);
      drain();
      clk_reset(reset_length);
      counter_read(COUNTER_SHARE_STALE_W, stale_before);

      // Draw clusters that change the masks, T's against the own word and T - 1's against both
      own.push_back(make_cluster(300, 500, 2000, 40));
      for (int draw = 0; draw < 20; draw++) begin
        older_clusters.delete();
        west.delete();
        for (int i = 0; i < 3; i++) older_clusters.push_back(neighbour_cluster(SIDE_WEST));
        for (int i = 0; i < 3; i++) west.push_back(neighbour_cluster(SIDE_WEST));
        older_visible = added_modules(own, SIDE_WEST, older_clusters, west);
        west_visible = added_modules(own, SIDE_WEST, west, none);
        if (older_visible > 0 && west_visible > 0) break;
      end
      if (older_visible == 0 || west_visible == 0)
        mismatch($sformatf("%s: no draw of west clusters changes the masks", what));

      // Queue T - 1's words, then T's own word at edge 0 and its west words
      @(posedge clk);
      #(period_ns / 4.0);
      edge0 = cycle + 20;
      older = new((tag_next + TAG_MODULO - 1) % TAG_MODULO);
      older.label = "older tag";
      for (int i = 0; i < 4; i++) begin
        if (i < 3) submit_share(SIDE_WEST, older, older_clusters[i], 1'b0, 1'b0, 0, null, edge0 + first_older + i);
        else submit_share(SIDE_WEST, older, cluster_t'(0), 1'b1, 1'b1, 0, null, edge0 + first_older + i);
        items.push_back(share_queue[SIDE_WEST][$]);
      end
      ev = submit_own(own, -1, edge0 - cycle - 1, "restart");
      ev.neighbour_size[SIDE_WEST] = 3;
      ev.sends_to_us[SIDE_WEST] = 1'b1;
      for (int i = 0; i < 3; i++) begin
        submit_share(SIDE_WEST, ev, west[i], i == 2, 1'b0, 0, null, edge0 + 2 + i);
        items.push_back(share_queue[SIDE_WEST][$]);
      end
      $display("INFO cycle %0d: %s, tags %0d and %0d, own word at %0d, T - 1 words from %0d, T's west words from %0d",
               cycle, what, older.tag, ev.tag, edge0, edge0 + first_older, edge0 + 2);
      $display("INFO T - 1's clusters would add %0d module bits, T's west clusters add %0d", older_visible,
               west_visible);
      wait_input_done();
      drain();

      // Replace the model's count of T - 1's words with the restart rule's
      foreach (share_unsettled[SIDE_WEST][i])
        if (share_unsettled[SIDE_WEST][i].owner != older) kept.push_back(share_unsettled[SIDE_WEST][i]);
      share_unsettled[SIDE_WEST] = kept;
      count(COUNTER_SHARE_STALE_W, expected_stale);
      counter_read(COUNTER_SHARE_STALE_W, stale_after);

      if (ev.first_edge != edge0)
        mismatch($sformatf("%s: own word taken at edge %0d, planned %0d", what, ev.first_edge, edge0));
      foreach (items[i])
        if (items[i].handshake_edge != items[i].absolute_edge)
          mismatch($sformatf("%s: west word %0d taken at edge %0d, planned %0d", what, i, items[i].handshake_edge,
                             items[i].absolute_edge));
      if (ev.request_edges[0] < 0) begin
        mismatch($sformatf("%s: no layer 0 request", what));
        return;
      end
      check_side_masks(ev, SIDE_WEST, west, what);
      $display("INFO %s: first request at edge %0d after edge 0, SHARE_STALE_W rose by %0d", what,
               ev.request_edges[0] - edge0, stale_after - stale_before);
      if (stale_after - stale_before != expected_stale)
        mismatch($sformatf("%s: SHARE_STALE_W rose by %0d, expected %0d", what, stale_after - stale_before,
                           expected_stale));
    endtask

    // Run 15: the first event after power-up, which must come first in its run, and after rst_n
    static task automatic test_first_event();
      int worst = 0;
      configure(1'b1, 1'b1, SHARE_TIMEOUT_RESET, 8, 6);
      load_tables(1'b0);
      first_event_case(3, 32, 0, worst);
      first_event_case(1, 24, 8, worst);
      first_event_case(3, 28, 12, worst);
      first_event_case(1, 32, 10, worst);
      first_event_case(3, 26, 9, worst);
      first_event_case(1, 29, 11, worst);

      // The east head opens the event, with the west side sending its end word or disabled
      first_event_case(3, 27, 10, worst, SIDE_EAST);
      first_event_case(2, 32, 12, worst, SIDE_EAST);
      $display("FIGURE first_event_request_latency_cycles %0d", worst);

      // An older tag that only the west side sent, restarted by the own word
      restart_case(9, 1'b0);
      restart_case(11, 1'b1);
      finish_test();
    endtask

    // Cluster of a neighbour that is an event ahead, high enough in E_T to be a seed
    static function automatic cluster_t ahead_cluster(int side);
      int phi = (side == SIDE_WEST) ? random_range(3800, 4095) : random_range(0, 295);
      return make_cluster(random_range(2000, 4095), random_range(256, 767), phi, random_range(6, 63));
    endfunction

    // Module bits that one of a side's clusters adds to an event's masks and no other word of the event sets
    static function automatic void word_modules(cluster_queue_t own, int side, cluster_queue_t shared, int index,
                                                output mask_t only[NUM_LAYERS]);
      cluster_queue_t others;
      mask_t with_all[NUM_LAYERS];
      mask_t without[NUM_LAYERS];
      foreach (shared[i]) if (i != index) others.push_back(shared[i]);
      side_masks(own, side, shared, with_all);
      side_masks(own, side, others, without);
      for (int l = 0; l < NUM_LAYERS; l++) only[l] = with_all[l] & ~without[l];
    endfunction

    static function automatic int mask_bits(mask_t masks[NUM_LAYERS]);
      int bits = 0;
      for (int l = 0; l < NUM_LAYERS; l++) bits += $countones(masks[l]);
      return bits;
    endfunction

    // A neighbour an event ahead after rst_n. Edge r is the first edge at which words are taken on clu_* and the share
    // inputs again. The readies rise at the third edge after rst_n rises, so r is the fourth, counted from the cycle in
    // which the bench raises rst_n. The ahead side sends four clusters of T + 1 at edges r to r + 3 and
    // its end word of T + 1 at r + 14. This sector's last word of T comes at r + 6 and T + 1's four words from
    // r + 30. With CONTROL 3 the west side is in step and sends its end word of T at r and of T + 1 at r + 14.
    // The ahead side's clusters must wait for T + 1, so T closes on that side's timeout at r + 9 + SHARE_TIMEOUT
    // and T + 1 twenty cycles later.
    static task automatic share_ahead_case(input int control, inout int worst);
      int ahead = (control == 1) ? SIDE_WEST : SIDE_EAST;
      string what = (control == 1) ? "west ahead" : "east ahead, west in step";
      cluster_queue_t own_first;
      cluster_queue_t own_next;
      cluster_queue_t early;
      cluster_queue_t none;
      mask_t only[4][NUM_LAYERS];
      bench_event first;
      bench_event second;
      share_send items[$];
      string names[$];
      logic [31:0] stale[2];
      logic [31:0] timeouts[2];
      int drawn = 0;
      int seen = 0;
      int r;
      int close_first;
      int close_next;

      // Draw T + 1's clusters so that each one sets module bits of its own
      own_first.push_back(make_cluster(300, 500, 2000, 40));
      for (int i = 0; i < 4; i++)
        own_next.push_back(make_cluster(random_range(100, 400), random_range(256, 767), random_range(1200, 2800), 40));
      for (int i = 0; i < 4; i++) early.push_back(ahead_cluster(ahead));
      for (int draw = 0; draw < 4000; draw++) begin
        int lacking = -1;
        for (int i = 0; i < 4 && lacking < 0; i++) begin
          word_modules(own_next, ahead, early, i, only[i]);
          if (mask_bits(only[i]) == 0) lacking = i;
        end
        if (lacking < 0) break;

        // Draw all four again now and then, since a wide road can cover every road that one word could add
        if (draw % 64 == 63) foreach (early[i]) early[i] = ahead_cluster(ahead);
        else early[lacking] = ahead_cluster(ahead);
        drawn++;
      end
      for (int i = 0; i < 4; i++) begin
        word_modules(own_next, ahead, early, i, only[i]);
        if (mask_bits(only[i]) == 0)
          mismatch($sformatf("%s: no draw gives %s cluster %0d module bits of its own", what, side_name(ahead), i));
      end
      $display("INFO %s: %0d redraws, the %s clusters set %0d, %0d, %0d and %0d module bits of their own", what, drawn,
               side_name(ahead), mask_bits(only[0]), mask_bits(only[1]), mask_bits(only[2]), mask_bits(only[3]));

      // Reset an idle block
      if (control != int'(control_value)) register_write(ADDR_CONTROL, control);
      drain();
      clk_reset(10);
      r = clk_reset_rise + 4;
      do begin
        @(posedge clk);
        #(period_ns / 4.0);
      end while (cycle < r - 2);
      if (cycle != r - 2) begin
        mismatch($sformatf("%s: rst_n rose at cycle %0d, too late to plan edge r", what, clk_reset_rise));
        return;
      end

      // Check that no word can be taken at r - 1
      if (clu_ready || shw_in_ready || she_in_ready)
        mismatch($sformatf("%s: clu_ready %0b, shw_in_ready %0b, she_in_ready %0b after edge %0d, expected low until edge %0d",
                           what, clu_ready, shw_in_ready, she_in_ready, r - 2, r - 1));

      // Queue T's word and T + 1's words, then both sides
      first = submit_own(own_first, -1, r + 6 - cycle - 1, $sformatf("share ahead, %s, T", what));
      second = submit_own(own_next, -1, 23, $sformatf("share ahead, %s, T + 1", what));
      second.neighbour_size[ahead] = 4;
      second.sends_to_us[ahead] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        submit_share(ahead, second, early[i], 1'b0, 1'b0, 0, null, r + i);
        items.push_back(share_queue[ahead][$]);
        names.push_back($sformatf("%s cluster %0d of T + 1", side_name(ahead), i));
      end
      submit_share(ahead, second, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 14);
      items.push_back(share_queue[ahead][$]);
      names.push_back($sformatf("%s end word of T + 1", side_name(ahead)));
      if (control == 3) begin
        first.sends_to_us[SIDE_WEST] = 1'b1;
        second.sends_to_us[SIDE_WEST] = 1'b1;
        submit_share(SIDE_WEST, first, cluster_t'(0), 1'b1, 1'b1, 0, null, r);
        items.push_back(share_queue[SIDE_WEST][$]);
        names.push_back("west end word of T");
        submit_share(SIDE_WEST, second, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 14);
        items.push_back(share_queue[SIDE_WEST][$]);
        names.push_back("west end word of T + 1");
      end
      $display("INFO cycle %0d: %s, CONTROL %0d, rst_n rose at cycle %0d, edge r %0d, tags T %0d and T + 1 %0d", cycle,
               what, control, clk_reset_rise, r, first.tag, second.tag);
      $display("INFO %s: %s clusters of T + 1 at edges %0d to %0d, end word at %0d, own word of T at %0d, of T + 1 at %0d to %0d",
               what, side_name(ahead), r, r + 3, r + 14, r + 6, r + 30, r + 33);
      wait_input_done();
      drain();

      // Handshakes as planned
      if (first.first_edge != r + 6)
        mismatch($sformatf("%s: own word of T taken at edge %0d, planned %0d", what, first.first_edge, r + 6));
      foreach (second.own_edges[i])
        if (second.own_edges[i] != r + 30 + i)
          mismatch($sformatf("%s: own word %0d of T + 1 taken at edge %0d, planned %0d", what, i, second.own_edges[i],
                             r + 30 + i));
      foreach (items[i])
        if (items[i].handshake_edge != items[i].absolute_edge)
          mismatch($sformatf("%s: %s taken at edge %0d, planned %0d", what, names[i], items[i].handshake_edge,
                             items[i].absolute_edge));
      $display("INFO %s: own words taken at %0d and %0d to %0d, share words at %0d to %0d", what, first.first_edge,
               second.first_edge, second.last_edge, items[0].handshake_edge, items[items.size() - 1].handshake_edge);
      if (first.request_edges[0] < 0 || second.request_edges[0] < 0) begin
        mismatch($sformatf("%s: no layer 0 request of T (edge %0d) or T + 1 (edge %0d)", what, first.request_edges[0],
                           second.request_edges[0]));
        return;
      end

      // T closes on the ahead side's timeout, and T + 1 twenty cycles later
      close_first = first.request_edges[0] - 23;
      close_next = second.request_edges[0] - 23;
      $display("INFO %s: T closed at edge r + %0d, T + 1 at r + %0d", what, close_first - r, close_next - r);
      if (close_first != r + 9 + share_timeout())
        mismatch($sformatf("%s: T closed at edge %0d, planned %0d on the %s timeout", what, close_first,
                           r + 9 + share_timeout(), side_name(ahead)));
      if (close_next != r + 29 + share_timeout())
        mismatch($sformatf("%s: T + 1 closed at edge %0d, planned %0d", what, close_next, r + 29 + share_timeout()));
      if (second.latency > worst) worst = second.latency;

      // T + 1 holds every road of the early clusters, and T none
      for (int i = 0; i < 4; i++) begin
        string lacking = "";
        for (int l = 0; l < NUM_LAYERS; l++)
          if ((second.request_masks[l] & only[i][l]) != only[i][l]) lacking = {lacking, $sformatf(" %0d", l)};
        if (lacking == "" && mask_bits(only[i]) > 0) seen++;
        else if (lacking != "")
          mismatch($sformatf("%s: road of %s (taken at edge %0d) missing from T + 1's masks in layers%s", what, names[i],
                             items[i].handshake_edge, lacking));
      end
      check_side_masks(second, ahead, early, $sformatf("%s, T + 1", what));
      check_side_masks(first, SIDE_WEST, none, $sformatf("%s, T", what));

      // No word counted stale, one timeout on the ahead side
      counter_read(COUNTER_SHARE_STALE_W, stale[SIDE_WEST]);
      counter_read(COUNTER_SHARE_STALE_E, stale[SIDE_EAST]);
      counter_read(COUNTER_SHARE_TIMEOUT_W, timeouts[SIDE_WEST]);
      counter_read(COUNTER_SHARE_TIMEOUT_E, timeouts[SIDE_EAST]);
      $display("INFO %s: since rst_n SHARE_STALE_W %0d, SHARE_STALE_E %0d, SHARE_TIMEOUT_W %0d, SHARE_TIMEOUT_E %0d", what,
               stale[SIDE_WEST], stale[SIDE_EAST], timeouts[SIDE_WEST], timeouts[SIDE_EAST]);
      for (int s = 0; s < 2; s++) begin
        if (stale[s] != 0)
          mismatch($sformatf("%s: %s counted %0d words since rst_n, expected 0", what,
                             counter_name(COUNTER_SHARE_STALE_W + s), stale[s]));
        if (timeouts[s] != ((s == ahead) ? 1 : 0))
          mismatch($sformatf("%s: %s counted %0d since rst_n, expected %0d", what,
                             counter_name(COUNTER_SHARE_TIMEOUT_W + s), timeouts[s], (s == ahead) ? 1 : 0));
      end
      check_counters();
      $display("FIGURE share_ahead_%s_words_in_masks %0d", side_name(ahead), seen);
      $display("FIGURE share_ahead_%s_stale_words %0d", side_name(ahead), stale[SIDE_WEST] + stale[SIDE_EAST]);
    endtask

    // Run 16: share words of a later event that arrive before the first own word after rst_n
    static task automatic test_share_ahead();
      int worst = 0;
      configure(1'b1, 1'b0, 10, 8, 6);
      load_tables(1'b0);
      $display("INFO cycle %0d: west neighbour an event ahead", cycle);
      share_ahead_case(1, worst);
      $display("INFO cycle %0d: east neighbour an event ahead, west neighbour in step", cycle);
      share_ahead_case(3, worst);
      $display("FIGURE share_ahead_request_latency_cycles %0d", worst);

      // Clear the counters with rst_n, so that a miss here is not counted again by the next test of the run
      clk_reset(10);
      finish_test();
    endtask

    // Reset an idle block for 10 cycles and return at two edges before edge r, the first edge at which words are
    // taken on clu_* and the share inputs again
    static task automatic reset_before_edge_r(input string what, output int r);
      drain();
      clk_reset(10);
      r = clk_reset_rise + 4;
      do begin
        @(posedge clk);
        #(period_ns / 4.0);
      end while (cycle < r - 2);
      if (cycle != r - 2)
        mismatch($sformatf("%s: rst_n rose at cycle %0d, too late to plan edge r", what, clk_reset_rise));
      if (clu_ready || shw_in_ready || she_in_ready)
        mismatch($sformatf("%s: clu_ready %0b, shw_in_ready %0b, she_in_ready %0b after edge %0d, expected low until edge %0d",
                           what, clu_ready, shw_in_ready, she_in_ready, r - 2, r - 1));
    endtask

    // Cluster of a neighbour an event ahead, with eta inside a range
    static function automatic cluster_t ahead_cluster_eta(int side, int eta_low, int eta_high);
      cluster_t c = ahead_cluster(side);
      c.eta = 10'(random_range(eta_low, eta_high));
      return c;
    endfunction

    // Draw a side's clusters from first_index on again until each one sets module bits of its own
    static function automatic void draw_distinct(cluster_queue_t own, int side, int first_index, string what,
                                                 inout cluster_queue_t shared, input int eta_low = 256,
                                                 input int eta_high = 767);
      mask_t only[NUM_LAYERS];
      int redraws = 0;
      int lacking = -1;
      for (int draw = 0; draw < 4000; draw++) begin
        lacking = -1;
        for (int i = first_index; i < shared.size() && lacking < 0; i++) begin
          word_modules(own, side, shared, i, only);
          if (mask_bits(only) == 0) lacking = i;
        end
        if (lacking < 0) break;

        // Draw them all again now and then, since a wide road can cover every road that one word could add
        if (draw % 64 == 63)
          for (int i = first_index; i < shared.size(); i++) shared[i] = ahead_cluster_eta(side, eta_low, eta_high);
        else shared[lacking] = ahead_cluster_eta(side, eta_low, eta_high);
        redraws++;
      end
      if (lacking >= 0)
        mismatch($sformatf("%s: no draw gives %s cluster %0d module bits of its own", what, side_name(side), lacking));
      $display("INFO %s: %0d redraws for %0d %s clusters with module bits of their own", what, redraws,
               shared.size() - first_index, side_name(side));
    endfunction

    // Check that the roads of a side's clusters from first_index on are in an event's masks, and count them
    static function automatic int roads_in_masks(bench_event ev, int side, cluster_queue_t shared, int first_index,
                                                 string what);
      mask_t only[NUM_LAYERS];
      int seen = 0;
      for (int i = first_index; i < shared.size(); i++) begin
        string lacking = "";
        word_modules(ev.own, side, shared, i, only);
        for (int l = 0; l < NUM_LAYERS; l++)
          if ((ev.request_masks[l] & only[l]) != only[l]) lacking = {lacking, $sformatf(" %0d", l)};
        if (lacking == "" && mask_bits(only) > 0) seen++;
        else if (lacking != "")
          mismatch($sformatf("%s: road of %s cluster %0d missing from tag %0d's masks in layers%s", what,
                             side_name(side), i, ev.tag, lacking));
      end
      return seen;
    endfunction

    // Check that every share word was taken at its planned edge
    static function automatic void check_planned_edges(string what, share_send items[$], string names[$]);
      foreach (items[i])
        if (items[i].handshake_edge != items[i].absolute_edge)
          mismatch($sformatf("%s: %s taken at edge %0d, planned %0d", what, names[i], items[i].handshake_edge,
                             items[i].absolute_edge));
      if (items.size() > 0)
        $display("INFO %s: share words taken at edges %0d to %0d", what, items[0].handshake_edge,
                 items[items.size() - 1].handshake_edge);
    endfunction

    // Check the own words of an event against their planned edges, one a cycle from the first
    static function automatic void check_own_edges(string what, bench_event ev, int planned);
      foreach (ev.own_edges[i])
        if (ev.own_edges[i] != planned + i)
          mismatch($sformatf("%s: own word %0d of tag %0d taken at edge %0d, planned %0d", what, i, ev.tag,
                             ev.own_edges[i], planned + i));
      if (ev.own_edges.size() != ev.own.size())
        mismatch($sformatf("%s: %0d of %0d own words of tag %0d taken", what, ev.own_edges.size(), ev.own.size(),
                           ev.tag));
    endfunction

    // Date a close from the layer 0 request, taken at c + 23 with req_ready high
    static function automatic void check_close(string what, string name, bench_event ev, int planned, string reason);
      int close;
      if (ev.request_edges[0] < 0) begin
        mismatch($sformatf("%s: no layer 0 request of %s", what, name));
        return;
      end
      close = ev.request_edges[0] - 23;
      $display("INFO %s: %s (tag %0d) closed at edge %0d, planned %0d %s", what, name, ev.tag, close, planned, reason);
      if (close != planned)
        mismatch($sformatf("%s: %s closed at edge %0d, planned %0d %s", what, name, close, planned, reason));
    endfunction

    // Read the share counters since rst_n against a case's counts, then every counter against the model
    static task automatic check_share_counts(input string what, input int stale_west, input int stale_east,
                                             input int timeout_west, input int timeout_east, output int counted[4]);
      int indexes[4] = '{COUNTER_SHARE_STALE_W, COUNTER_SHARE_STALE_E, COUNTER_SHARE_TIMEOUT_W,
                         COUNTER_SHARE_TIMEOUT_E};
      int expected[4] = '{stale_west, stale_east, timeout_west, timeout_east};
      for (int i = 0; i < 4; i++) begin
        logic [31:0] value;
        counter_read(indexes[i], value);
        counted[i] = int'(value);
        $display("INFO %s: %s %0d since rst_n, expected %0d", what, counter_name(indexes[i]), value, expected[i]);
        if (value != expected[i])
          mismatch($sformatf("%s: %s counted %0d since rst_n, expected %0d", what, counter_name(indexes[i]), value,
                             expected[i]));
      end
      check_counters();
    endtask

    // Four own words of a later event, kept and away from both share windows
    static function automatic cluster_queue_t middle_words();
      cluster_queue_t own;
      for (int i = 0; i < 4; i++)
        own.push_back(make_cluster(random_range(100, 400), random_range(256, 767), random_range(1200, 2800), 40));
      return own;
    endfunction

    // Fill the west queue with held words. The west neighbour sends 31 clusters of T and its end word at edges r to
    // r + 31, which fill all 32 words, then four clusters and the end word of T + 1, which wait for room. This
    // sector's only word of T comes at r + 40 and frees the queue when it reaches the sorter at r + 43, where T
    // closes. T + 1's four own words come from r + 50, and T + 1 closes twenty cycles after T.
    static task automatic held_full_case();
      string what = "full queue of held words";
      cluster_queue_t own_first;
      cluster_queue_t own_next = middle_words();
      cluster_queue_t west_first;
      cluster_queue_t west_next;
      bench_event first;
      bench_event second;
      share_send items[$];
      share_send waiting[$];
      string names[$];
      int r;
      int low_cycles = 0;
      int low_first = -1;
      int low_last = -1;
      int seen_first;
      int seen_next;
      int counted[4];

      // Draw T's clusters, the last three with roads of their own, and T + 1's four likewise. The last three take eta
      // from the top of the range and the others from the bottom, since among 31 roads the others would otherwise
      // cover every module that a late word could add.
      own_first.push_back(make_cluster(300, 500, 2000, 40));
      for (int i = 0; i < 28; i++) begin
        cluster_t c = neighbour_cluster(SIDE_WEST);
        c.eta = 10'(random_range(256, 447));
        west_first.push_back(c);
      end
      for (int i = 0; i < 3; i++) west_first.push_back(ahead_cluster_eta(SIDE_WEST, 576, 767));
      draw_distinct(own_first, SIDE_WEST, 28, $sformatf("%s, T", what), west_first, 576, 767);
      for (int i = 0; i < 4; i++) west_next.push_back(ahead_cluster(SIDE_WEST));
      draw_distinct(own_next, SIDE_WEST, 0, $sformatf("%s, T + 1", what), west_next);

      // Reset an idle block with the west side alone
      if (control_value != 32'h1) register_write(ADDR_CONTROL, 32'h1);
      reset_before_edge_r(what, r);

      // Queue T's words, then T + 1's
      first = submit_own(own_first, -1, r + 40 - cycle - 1, $sformatf("%s, T", what));
      second = submit_own(own_next, -1, 9, $sformatf("%s, T + 1", what));
      first.neighbour_size[SIDE_WEST] = 31;
      first.sends_to_us[SIDE_WEST] = 1'b1;
      second.neighbour_size[SIDE_WEST] = 4;
      second.sends_to_us[SIDE_WEST] = 1'b1;
      for (int i = 0; i < 31; i++) begin
        submit_share(SIDE_WEST, first, west_first[i], 1'b0, 1'b0, 0, null, r + i);
        items.push_back(share_queue[SIDE_WEST][$]);
        names.push_back($sformatf("west cluster %0d of T", i));
      end
      submit_share(SIDE_WEST, first, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 31);
      items.push_back(share_queue[SIDE_WEST][$]);
      names.push_back("west end word of T");
      for (int i = 0; i < 5; i++) begin
        if (i < 4) submit_share(SIDE_WEST, second, west_next[i], 1'b0, 1'b0, 0, null, r + 32 + i);
        else submit_share(SIDE_WEST, second, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 32 + i);
        waiting.push_back(share_queue[SIDE_WEST][$]);
      end
      $display("INFO cycle %0d: %s, rst_n rose at cycle %0d, edge r %0d, tags T %0d and T + 1 %0d", cycle, what,
               clk_reset_rise, r, first.tag, second.tag);
      $display("INFO %s: 32 west words of T at edges %0d to %0d, 5 of T + 1 offered from %0d, own word of T at %0d, of T + 1 from %0d",
               what, r, r + 31, r + 32, r + 40, r + 50);

      // Count the edges from r on at which shw_in_ready is low
      while (cycle < r + 70) begin
        @(negedge clk);
        if (!shw_in_ready && cycle + 1 >= r) begin
          low_cycles++;
          if (low_first < 0) low_first = cycle + 1;
          low_last = cycle + 1;
        end
      end
      wait_input_done();
      drain();

      // Handshakes: T's 32 words as planned, and T + 1's only once the own word of T has freed the queue
      if (first.first_edge != r + 40)
        mismatch($sformatf("%s: own word of T taken at edge %0d, planned %0d", what, first.first_edge, r + 40));
      check_own_edges(what, second, r + 50);
      check_planned_edges(what, items, names);
      $display("INFO %s: shw_in_ready low at %0d edges from edge r, the first at r + %0d and the last at r + %0d", what,
               low_cycles, low_first - r, low_last - r);
      $display("FIGURE share_held_ready_low_cycles %0d", low_cycles);
      foreach (waiting[i]) begin
        if (waiting[i].handshake_edge < 0)
          mismatch($sformatf("%s: west word %0d of T + 1 never taken", what, i));
        else if (i == 0 && waiting[i].handshake_edge < first.first_edge + 4)
          mismatch($sformatf("%s: west word 0 of T + 1 taken at edge %0d, while T's 32 held words fill the queue until edge %0d",
                             what, waiting[i].handshake_edge, first.first_edge + 3));
        else if (i > 0 && waiting[i].handshake_edge != waiting[i - 1].handshake_edge + 1)
          mismatch($sformatf("%s: west word %0d of T + 1 taken at edge %0d, one edge after word %0d at %0d", what, i,
                             waiting[i].handshake_edge, i - 1, waiting[i - 1].handshake_edge));
      end
      $display("INFO %s: T + 1's west words taken at edges r + %0d to r + %0d", what, waiting[0].handshake_edge - r,
               waiting[4].handshake_edge - r);

      // Closes: T on its own word with the west end seen long before, T + 1 twenty cycles later
      check_close(what, "T", first, r + 43, "on its own word, the west end word seen");
      check_close(what, "T + 1", second, r + 63, "twenty cycles after T");
      if (first.request_edges[0] < 0 || second.request_edges[0] < 0) return;

      // Masks: all 31 clusters of T by the model, and each of the roads drawn to be told apart
      check_side_masks(first, SIDE_WEST, west_first, $sformatf("%s, T", what));
      check_side_masks(second, SIDE_WEST, west_next, $sformatf("%s, T + 1", what));
      seen_first = roads_in_masks(first, SIDE_WEST, west_first, 28, $sformatf("%s, T", what));
      seen_next = roads_in_masks(second, SIDE_WEST, west_next, 0, $sformatf("%s, T + 1", what));
      $display("INFO %s: roads of their own found for %0d of T's last 3 west clusters and %0d of T + 1's 4", what,
               seen_first, seen_next);

      // No word stale, no timeout
      check_share_counts(what, 0, 0, 0, 0, counted);
      $display("FIGURE share_held_full_words_in_masks %0d", seen_first + seen_next);
      $display("FIGURE share_held_full_stale_words %0d", counted[0]);
    endtask

    // A west neighbour two events ahead. It sends four clusters of T + 2 at edges r to r + 3 and its end word of
    // T + 2 at r + 14, or with end_first its end word of T + 1 at r and the clusters at r + 1 to r + 4. This
    // sector's last word of T comes at r + 6, T + 1's four words from r + 30 and T + 2's from r + 60. T closes on
    // the west timeout at r + 9 + SHARE_TIMEOUT. T + 1 closes on the west timeout at r + 36 + SHARE_TIMEOUT, or with
    // end_first on its end word at r + 39, twenty cycles after T. T + 2 closes at r + 66 on its own last word.
    static task automatic two_ahead_case(input bit end_first);
      string what = end_first ? "two events ahead, T + 1 end word first" : "two events ahead";
      string name = end_first ? "two_ahead_end_first" : "two_ahead";
      cluster_queue_t own_first;
      cluster_queue_t own_next = middle_words();
      cluster_queue_t own_third = middle_words();
      cluster_queue_t early;
      cluster_queue_t none;
      bench_event first;
      bench_event second;
      bench_event third;
      share_send items[$];
      string names[$];
      int start = end_first ? 1 : 0;
      int r;
      int seen;
      int counted[4];

      own_first.push_back(make_cluster(300, 500, 2000, 40));
      for (int i = 0; i < 4; i++) early.push_back(ahead_cluster(SIDE_WEST));
      draw_distinct(own_third, SIDE_WEST, 0, what, early);

      if (control_value != 32'h1) register_write(ADDR_CONTROL, 32'h1);
      reset_before_edge_r(what, r);

      // Queue the three events' own words, then the west words
      first = submit_own(own_first, -1, r + 6 - cycle - 1, $sformatf("%s, T", what));
      second = submit_own(own_next, -1, 23, $sformatf("%s, T + 1", what));
      third = submit_own(own_third, -1, 26, $sformatf("%s, T + 2", what));
      first.sends_to_us[SIDE_WEST] = 1'b1;
      second.sends_to_us[SIDE_WEST] = 1'b1;
      third.sends_to_us[SIDE_WEST] = 1'b1;
      third.neighbour_size[SIDE_WEST] = 4;
      if (end_first) begin
        submit_share(SIDE_WEST, second, cluster_t'(0), 1'b1, 1'b1, 0, null, r);
        items.push_back(share_queue[SIDE_WEST][$]);
        names.push_back("west end word of T + 1");
      end
      for (int i = 0; i < 4; i++) begin
        submit_share(SIDE_WEST, third, early[i], 1'b0, 1'b0, 0, null, r + start + i);
        items.push_back(share_queue[SIDE_WEST][$]);
        names.push_back($sformatf("west cluster %0d of T + 2", i));
      end
      submit_share(SIDE_WEST, third, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 14);
      items.push_back(share_queue[SIDE_WEST][$]);
      names.push_back("west end word of T + 2");
      $display("INFO cycle %0d: %s, rst_n rose at cycle %0d, edge r %0d, tags T %0d, T + 1 %0d, T + 2 %0d", cycle, what,
               clk_reset_rise, r, first.tag, second.tag, third.tag);
      $display("INFO %s: west clusters of T + 2 at edges %0d to %0d, end word of T + 2 at %0d, own words at %0d, %0d and %0d",
               what, r + start, r + start + 3, r + 14, r + 6, r + 30, r + 60);
      wait_input_done();
      drain();

      if (first.first_edge != r + 6)
        mismatch($sformatf("%s: own word of T taken at edge %0d, planned %0d", what, first.first_edge, r + 6));
      check_own_edges(what, second, r + 30);
      check_own_edges(what, third, r + 60);
      check_planned_edges(what, items, names);

      check_close(what, "T", first, r + 9 + share_timeout(), "on the west timeout");
      if (end_first) check_close(what, "T + 1", second, r + 39, "on its west end word, twenty cycles after T");
      else check_close(what, "T + 1", second, r + 36 + share_timeout(), "on the west timeout");
      check_close(what, "T + 2", third, r + 66, "on its own last word");
      if (first.request_edges[0] < 0 || second.request_edges[0] < 0 || third.request_edges[0] < 0) return;

      check_side_masks(first, SIDE_WEST, none, $sformatf("%s, T", what));
      check_side_masks(second, SIDE_WEST, none, $sformatf("%s, T + 1", what));
      check_side_masks(third, SIDE_WEST, early, $sformatf("%s, T + 2", what));
      seen = roads_in_masks(third, SIDE_WEST, early, 0, $sformatf("%s, T + 2", what));
      $display("INFO %s: roads of their own found for %0d of the 4 early clusters in T + 2's masks", what, seen);

      check_share_counts(what, 0, 0, end_first ? 1 : 2, 0, counted);
      $display("FIGURE share_held_%s_words_in_masks %0d", name, seen);
      $display("FIGURE share_held_%s_stale_words %0d", name, counted[0]);
    endtask

    // A side disabled while it holds words. With CONTROL 3 the west neighbour sends four clusters of T + 1 at edges
    // r to r + 3, which open T + 1, and the east neighbour, in step, its end word of T at r. CONTROL is written to 2
    // from edge r + 4. The west end word of T + 1 comes at r + 36, after the write, and this sector's last word of T
    // at r + 40. At the restart the west queue presents its four held words again, and as the side is disabled each
    // is dropped and counted as stale, and so is the end word behind them. T closes on the east end word at r + 44,
    // the edge after the restart. T + 1's own words come from r + 64 and its east end word at r + 67, so T + 1 closes
    // at r + 70.
    static task automatic held_disabled_case();
      string what = "west disabled while it holds words";
      cluster_queue_t own_first;
      cluster_queue_t own_next = middle_words();
      cluster_queue_t west;
      cluster_queue_t none;
      bench_event first;
      bench_event second;
      share_send items[$];
      share_send kept[$];
      string names[$];
      int r;
      int write_start;
      int held = 0;
      int counted[4];

      own_first.push_back(make_cluster(300, 500, 2000, 40));
      for (int i = 0; i < 4; i++) west.push_back(ahead_cluster(SIDE_WEST));
      draw_distinct(own_next, SIDE_WEST, 0, what, west);

      if (control_value != 32'h3) register_write(ADDR_CONTROL, 32'h3);
      reset_before_edge_r(what, r);

      // Queue both events' own words, the west clusters of T + 1 and the east end words
      first = submit_own(own_first, -1, r + 40 - cycle - 1, $sformatf("%s, T", what));
      second = submit_own(own_next, -1, 23, $sformatf("%s, T + 1", what));
      first.sends_to_us[SIDE_EAST] = 1'b1;
      second.sends_to_us[SIDE_EAST] = 1'b1;
      second.neighbour_size[SIDE_WEST] = 4;
      for (int i = 0; i < 4; i++) begin
        submit_share(SIDE_WEST, second, west[i], 1'b0, 1'b0, 0, null, r + i);
        items.push_back(share_queue[SIDE_WEST][$]);
        names.push_back($sformatf("west cluster %0d of T + 1", i));
      end
      submit_share(SIDE_EAST, first, cluster_t'(0), 1'b1, 1'b1, 0, null, r);
      items.push_back(share_queue[SIDE_EAST][$]);
      names.push_back("east end word of T");
      submit_share(SIDE_EAST, second, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 67);
      items.push_back(share_queue[SIDE_EAST][$]);
      names.push_back("east end word of T + 1");
      $display("INFO cycle %0d: %s, rst_n rose at cycle %0d, edge r %0d, tags T %0d and T + 1 %0d", cycle, what,
               clk_reset_rise, r, first.tag, second.tag);
      $display("INFO %s: west clusters of T + 1 at edges %0d to %0d, east end words at %0d and %0d, own words at %0d and %0d",
               what, r, r + 3, r, r + 67, r + 40, r + 64);

      // Disable the west side once its four words are taken
      while (cycle < r + 4) @(negedge clk);
      write_start = cycle;
      register_write(ADDR_CONTROL, 32'h2);
      $display("INFO %s: CONTROL written to 2 from cycle %0d to %0d", what, write_start, cycle);
      if (cycle > r + 28) mismatch($sformatf("%s: CONTROL write ended at cycle %0d, too late for the plan", what, cycle));

      // The model settles T + 1's west words at its close. Count the four held words as stale instead, since the
      // replay presents them while the side is disabled.
      foreach (share_unsettled[SIDE_WEST][i]) begin
        if (share_unsettled[SIDE_WEST][i].owner == second) begin
          share_unsettled[SIDE_WEST][i].dropped = 1'b1;
          held++;
        end else kept.push_back(share_unsettled[SIDE_WEST][i]);
      end
      share_unsettled[SIDE_WEST] = kept;
      count(COUNTER_SHARE_STALE_W, held);
      if (held != 4) mismatch($sformatf("%s: %0d west words of T + 1 taken before the write, planned 4", what, held));

      // Queue the west end word of T + 1 behind the held words
      submit_share(SIDE_WEST, second, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 36);
      items.push_back(share_queue[SIDE_WEST][$]);
      names.push_back("west end word of T + 1");
      wait_input_done();
      drain();

      if (first.first_edge != r + 40)
        mismatch($sformatf("%s: own word of T taken at edge %0d, planned %0d", what, first.first_edge, r + 40));
      check_own_edges(what, second, r + 64);
      check_planned_edges(what, items, names);

      check_close(what, "T", first, r + 44, "on the east end word, the edge after the restart");
      check_close(what, "T + 1", second, r + 70, "on its own last word and the east end word");
      if (first.request_edges[0] < 0 || second.request_edges[0] < 0) return;

      // Neither event holds the west clusters
      check_side_masks(first, SIDE_WEST, none, $sformatf("%s, T", what));
      check_side_masks(second, SIDE_WEST, none, $sformatf("%s, T + 1", what));

      // Four held words and the end word behind them are stale, and the disabled side times out nothing
      check_share_counts(what, 5, 0, 0, 0, counted);
      $display("FIGURE share_held_disabled_stale_words %0d", counted[0]);
    endtask

    // Words of an older event. The west neighbour sends three clusters of T - 1 at edges r to r + 2, which open
    // T - 1, and its end word of T at r + 3, where this sector's only word of T is taken too. At the restart
    // (r + 6) the queue frees the three held words without counting them. The end word of T waits at that edge,
    // which judges it by T - 1, and is taken at r + 7, where T closes.
    static task automatic held_older_case();
      string what = "held words of an older event";
      cluster_queue_t own;
      cluster_queue_t older_clusters;
      cluster_queue_t none;
      bench_event older;
      bench_event ev;
      share_send items[$];
      share_send kept[$];
      string names[$];
      int r;
      int counted[4];

      own.push_back(make_cluster(300, 500, 2000, 40));
      for (int i = 0; i < 3; i++) older_clusters.push_back(ahead_cluster(SIDE_WEST));
      draw_distinct(own, SIDE_WEST, 0, what, older_clusters);

      if (control_value != 32'h1) register_write(ADDR_CONTROL, 32'h1);
      reset_before_edge_r(what, r);

      older = new((tag_next + TAG_MODULO - 1) % TAG_MODULO);
      older.label = "older tag";
      for (int i = 0; i < 3; i++) begin
        submit_share(SIDE_WEST, older, older_clusters[i], 1'b0, 1'b0, 0, null, r + i);
        items.push_back(share_queue[SIDE_WEST][$]);
        names.push_back($sformatf("west cluster %0d of T - 1", i));
      end
      ev = submit_own(own, -1, r + 3 - cycle - 1, $sformatf("%s, T", what));
      ev.sends_to_us[SIDE_WEST] = 1'b1;
      submit_share(SIDE_WEST, ev, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 3);
      items.push_back(share_queue[SIDE_WEST][$]);
      names.push_back("west end word of T");
      $display("INFO cycle %0d: %s, rst_n rose at cycle %0d, edge r %0d, tags T - 1 %0d and T %0d", cycle, what,
               clk_reset_rise, r, older.tag, ev.tag);
      $display("INFO %s: west clusters of T - 1 at edges %0d to %0d, west end word of T and own word of T at %0d", what,
               r, r + 2, r + 3);
      wait_input_done();
      drain();

      // The model keeps T - 1's words unsettled, as no event of that tag closes. The queue frees them uncounted.
      foreach (share_unsettled[SIDE_WEST][i])
        if (share_unsettled[SIDE_WEST][i].owner != older) kept.push_back(share_unsettled[SIDE_WEST][i]);
      share_unsettled[SIDE_WEST] = kept;

      if (ev.first_edge != r + 3)
        mismatch($sformatf("%s: own word of T taken at edge %0d, planned %0d", what, ev.first_edge, r + 3));
      check_planned_edges(what, items, names);
      check_close(what, "T", ev, r + 7, "on the west end word, the edge after the restart");
      if (ev.request_edges[0] < 0) return;
      check_side_masks(ev, SIDE_WEST, none, $sformatf("%s, T", what));
      check_share_counts(what, 0, 0, 0, 0, counted);
      $display("FIGURE share_held_older_stale_words %0d", counted[0]);
    endtask

    // A word one tag back behind held words, on one side with the other disabled. The neighbour sends four clusters
    // of T + 1 at edges r to r + 3, which open T + 1, a cluster of T at r + 4, which waits as it is not of the open
    // tag, and its end word of T + 1 at r + 14. This sector's last word of T comes at r + 6 and restarts the event with T when it reaches the
    // sorter at r + 9. The queue presents T + 1's four words again from r + 12 and the word of T waits behind them,
    // so T closes on that side's timeout at r + 9 + SHARE_TIMEOUT with its own word alone. At that close the four words
    // go into T + 1, and the word of T, now behind, is dropped as stale. T + 1's own words come from r + 30, and
    // T + 1 closes on them twenty cycles after T. In the cycle after the restart edge the word of T is the head and
    // has the open tag, so only the replay keeps it out of T. Each side's accept has its own replay gate, so the case
    // runs on both sides.
    static task automatic held_behind_case(input int side);
      string what = $sformatf("%s word of T behind held words of T + 1", side_name(side));
      logic [31:0] control = (side == SIDE_WEST) ? 32'h1 : 32'h2;
      string suffix = (side == SIDE_WEST) ? "" : "_east";
      cluster_queue_t own_first;
      cluster_queue_t own_next = middle_words();
      cluster_queue_t side_next;
      cluster_queue_t behind;
      cluster_queue_t both;
      cluster_queue_t none;
      mask_t only_first[NUM_LAYERS];
      mask_t only_next[NUM_LAYERS];
      bench_event first;
      bench_event second;
      share_send items[$];
      share_send kept[$];
      string names[$];
      string found_first;
      string found_next;
      int r;
      int draws;
      int dropped = 0;
      int seen;
      int counted[4];

      // This side alone, set ahead of the draws, since the masks of a disabled side's clusters are empty
      if (control_value != control) register_write(ADDR_CONTROL, control);

      // Draw T + 1's clusters with roads of their own, then the word of T until its road adds module bits to T and
      // to T + 1, so that it shows in the masks of either event that takes it. T + 1's clusters take the lower half
      // of the eta range and the word of T the upper half, since four wide roads can cover every road of a word
      // drawn across the whole range.
      own_first.push_back(make_cluster(300, 500, 2000, 40));
      for (int i = 0; i < 4; i++) side_next.push_back(ahead_cluster_eta(side, 256, 511));
      draw_distinct(own_next, side, 0, $sformatf("%s, T + 1", what), side_next, 256, 511);
      behind.push_back(ahead_cluster_eta(side, 512, 767));
      for (draws = 0; draws < 4000; draws++) begin
        both = side_next;
        both.push_back(behind[0]);
        word_modules(own_first, side, behind, 0, only_first);
        word_modules(own_next, side, both, 4, only_next);
        if (mask_bits(only_first) > 0 && mask_bits(only_next) > 0) break;
        behind[0] = ahead_cluster_eta(side, 512, 767);
      end
      if (mask_bits(only_first) == 0 || mask_bits(only_next) == 0)
        mismatch($sformatf("%s: no draw gives the word of T module bits of its own in T and in T + 1", what));
      $display("INFO %s: %0d redraws give the word of T %0d module bits of its own in T and %0d in T + 1", what,
               draws, mask_bits(only_first), mask_bits(only_next));

      // Reset an idle block
      reset_before_edge_r(what, r);

      // Queue both events' own words, then the side's words
      first = submit_own(own_first, -1, r + 6 - cycle - 1, $sformatf("%s, T", what));
      second = submit_own(own_next, -1, 23, $sformatf("%s, T + 1", what));
      first.neighbour_size[side] = 1;
      first.sends_to_us[side] = 1'b1;
      second.neighbour_size[side] = 4;
      second.sends_to_us[side] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        submit_share(side, second, side_next[i], 1'b0, 1'b0, 0, null, r + i);
        items.push_back(share_queue[side][$]);
        names.push_back($sformatf("%s cluster %0d of T + 1", side_name(side), i));
      end
      submit_share(side, first, behind[0], 1'b0, 1'b0, 0, null, r + 4);
      items.push_back(share_queue[side][$]);
      names.push_back($sformatf("%s cluster of T", side_name(side)));
      submit_share(side, second, cluster_t'(0), 1'b1, 1'b1, 0, null, r + 14);
      items.push_back(share_queue[side][$]);
      names.push_back($sformatf("%s end word of T + 1", side_name(side)));
      $display("INFO cycle %0d: %s, rst_n rose at cycle %0d, edge r %0d, tags T %0d and T + 1 %0d", cycle, what,
               clk_reset_rise, r, first.tag, second.tag);
      $display("INFO %s: clusters of T + 1 at edges %0d to %0d, of T at %0d, end word of T + 1 at %0d, own words at %0d and %0d",
               what, r, r + 3, r + 4, r + 14, r + 6, r + 30);

      // The model puts the word of T into T, which is open when the word is taken. Count it as stale instead,
      // since the replay puts it behind T + 1's words, which wait for T's close.
      while (cycle < r + 8) @(negedge clk);
      foreach (share_unsettled[side][i]) begin
        if (share_unsettled[side][i].owner == first) begin
          share_unsettled[side][i].dropped = 1'b1;
          dropped++;
        end else kept.push_back(share_unsettled[side][i]);
      end
      share_unsettled[side] = kept;
      count(side == SIDE_WEST ? COUNTER_SHARE_STALE_W : COUNTER_SHARE_STALE_E, dropped);
      if (dropped != 1) mismatch($sformatf("%s: %0d words of T taken by edge r + 8, planned 1", what, dropped));
      wait_input_done();
      drain();

      // Handshakes as planned
      if (first.first_edge != r + 6)
        mismatch($sformatf("%s: own word of T taken at edge %0d, planned %0d", what, first.first_edge, r + 6));
      check_own_edges(what, second, r + 30);
      check_planned_edges(what, items, names);

      // Closes: T on this side's timeout, T + 1 on its own last word twenty cycles later
      check_close(what, "T", first, r + 9 + share_timeout(), $sformatf("on the %s timeout", side_name(side)));
      check_close(what, "T + 1", second, r + 39, "on its own last word, twenty cycles after T");
      if (first.request_edges[0] < 0 || second.request_edges[0] < 0) return;

      // Masks: T of its own word alone, T + 1 with the side's four clusters
      check_side_masks(first, side, none, $sformatf("%s, T", what));
      check_side_masks(second, side, side_next, $sformatf("%s, T + 1", what));
      seen = roads_in_masks(second, side, side_next, 0, $sformatf("%s, T + 1", what));
      $display("INFO %s: roads of their own found for %0d of T + 1's 4 clusters", what, seen);

      // Look for the road of the word of T in both events
      found_first = "";
      found_next = "";
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if ((first.request_masks[l] & only_first[l]) != '0) found_first = {found_first, $sformatf(" %0d", l)};
        if ((second.request_masks[l] & only_next[l]) != '0) found_next = {found_next, $sformatf(" %0d", l)};
      end
      if (found_first != "")
        mismatch($sformatf("%s: road of the cluster of T in T's masks in layers%s", what, found_first));
      if (found_next != "")
        mismatch($sformatf("%s: road of the cluster of T in T + 1's masks in layers%s", what, found_next));

      // The word of T stale, and T timed out on this side
      check_share_counts(what, side == SIDE_WEST, side == SIDE_EAST, side == SIDE_WEST, side == SIDE_EAST, counted);
      $display("FIGURE share_held_behind%s_words_in_masks %0d", suffix, seen);
      $display("FIGURE share_held_behind%s_stale_words %0d", suffix, counted[side == SIDE_WEST ? 0 : 1]);
    endtask

    // Run 17: share words held in their queues before the first own word after rst_n
    static task automatic test_share_held();
      configure(1'b1, 1'b0, 10, 8, 6);
      load_tables(1'b0);
      $display("INFO cycle %0d: 32 held west words fill the queue", cycle);
      held_full_case();
      $display("INFO cycle %0d: west neighbour two events ahead", cycle);
      two_ahead_case(1'b0);
      $display("INFO cycle %0d: west neighbour two events ahead, its end word of T + 1 first", cycle);
      two_ahead_case(1'b1);
      $display("INFO cycle %0d: west side disabled while it holds words", cycle);
      held_disabled_case();
      $display("INFO cycle %0d: held west words of an older event", cycle);
      held_older_case();
      $display("INFO cycle %0d: west word one tag back behind held words", cycle);
      held_behind_case(SIDE_WEST);
      $display("INFO cycle %0d: east word one tag back behind held words", cycle);
      held_behind_case(SIDE_EAST);

      // Clear the counters with rst_n, so that a miss here is not counted again by the next test of the run
      clk_reset(10);
      finish_test();
    endtask

    static function automatic bit known_test(string name);
      case (name)
        "workload", "backpressure", "share", "share_timeout", "share_stall", "tables", "answers", "reset_clk",
        "reset_aclk", "reset_both", "empty", "own_backlog", "own_order", "silent_before", "share_rate",
        "share_late", "first_event", "share_ahead", "share_held": return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    // Tests that judge the state after power-up, which a test ahead of them would change
    static function automatic bit first_only(string name);
      return name == "reset_both" || name == "first_event" || name == "tables";
    endfunction

    static task automatic run_test(string name);
      case (name)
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
        "own_backlog": test_own_backlog();
        "own_order": test_own_order();
        "silent_before": test_silent_before();
        "share_rate": test_share_rate();
        "share_late": test_share_late();
        "first_event": test_first_event();
        "share_ahead": test_share_ahead();
        "share_held": test_share_held();
        default: mismatch($sformatf("unknown test %s", name));
      endcase
    endtask

    // Split the comma list of +test into names
    static function automatic void split_test_list(string text, output string names[$]);
      int start = 0;
      names.delete();
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          names.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
      end
    endfunction

    // Return every writable register and the bench's policies to their power-up values, so that the next test of a
    // run starts as it would in a run of its own. The design keeps its tables, counters and tag sequence, and so
    // does the bench's model of them.
    static task automatic restore_start_state();
      int addresses[$] = '{ADDR_CONTROL, ADDR_CUTS, ADDR_SHARE_WINDOW, ADDR_SHARE_TIMEOUT, ADDR_ANSWER_TIMEOUT,
                           ADDR_LAYER_DISABLE};
      for (int l = 0; l < NUM_LAYERS; l++) addresses.push_back(ADDR_LAYER + 4 * l);
      foreach (addresses[i])
        if (register_model_value(addresses[i]) != register_reset_value(addresses[i]))
          register_write(addresses[i], register_reset_value(addresses[i]));
      default_policies();
      wait_cycles(8);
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
      last_request_direct = 1'b0;
      request_continues = 1'b0;
      axi_write_busy = 1'b0;
      axi_read_busy = 1'b0;
      for (int c = 0; c < 2; c++) begin
        table_busy_start[c] = -1;
        table_busy_end[c] = -1;
      end
      axi_response_worst = 0;
      axi_table_response_worst = 0;
      axi_last_complete_edge = -1;
      axi_last_response_edge = -1;
      axi_read_complete_edge = -1;
      rst_n = 1'b1;
      aresetn = 1'b1;
      test_list = "workload";
      void'($value$plusargs("test=%s", test_list));
      split_test_list(test_list, test_names);
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      $display("INFO test %s, seed %0d, clk period %0.3f ns", test_list, seed, period_ns);

      // Refuse the whole list before anything runs
      foreach (test_names[i]) begin
        if (!known_test(test_names[i])) mismatch($sformatf("unknown test \"%s\"", test_names[i]));
        else if (i > 0 && first_only(test_names[i]))
          mismatch($sformatf("test %s must come first in its run", test_names[i]));
      end
      if (errors > 0) begin
        $display("BENCH FAIL");
        $finish;
      end

      if (test_names[0] == "reset_both") start_up(1'b0);
      else start_up(1'b1);
      foreach (test_names[i]) begin
        test_name = test_names[i];

        // Start again from the power-up settings and seed, so that a test draws the stimulus of a run of its own
        if (i > 0) begin
          restore_start_state();
          void'($urandom(seed));
          $display("INFO cycle %0d: test %s, %0d of %0d", cycle, test_name, i + 1, test_names.size());
          test_start_cycle = cycle;
        end
        test_start_errors = errors;
        test_start_events = all_events.size();
        test_start_requests = requests_checked;
        test_start_requests_with_bits = requests_with_bits;
        run_test(test_name);
      end
      finish_run();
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

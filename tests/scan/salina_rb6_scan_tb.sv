// Scan flush testbench

`timescale 1ns/1ps

module salina_rb6_scan_tb;

  localparam int NUM_LAYERS = 6;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int SEARCH_RANGE = 64;
  localparam real HALF_PERIOD = 10.0;

  // Clocks and resets
  logic test_clock;
  logic rst_n;
  logic aresetn;

  // Test
  logic       test_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // Outputs, left open
  wire                     clu_ready;
  wire                     ret_valid;
  wire [11:0]              ret_tag;
  wire [2*NUM_LAYERS-1:0]  ret_status;
  wire                     req_valid;
  wire [11:0]              req_tag;
  wire [2:0]               req_layer;
  wire [127:0]             req_mask;
  wire [NUM_LAYERS-1:0]    ans_ready;
  wire                     shw_out_valid;
  wire [53:0]              shw_out_data;
  wire                     shw_in_ready;
  wire                     she_out_valid;
  wire [53:0]              she_out_data;
  wire                     she_in_ready;
  wire                     s_axi_awready;
  wire                     s_axi_wready;
  wire [1:0]               s_axi_bresp;
  wire                     s_axi_bvalid;
  wire                     s_axi_arready;
  wire [31:0]              s_axi_rdata;
  wire [1:0]               s_axi_rresp;
  wire                     s_axi_rvalid;

  // Both clock ports carry the tester clock, every other input is held low
  salina_rb6 dut (
    .clk           (test_clock),
    .aclk          (test_clock),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .clu_valid     (1'b0),
    .clu_ready     (clu_ready),
    .clu_et        (12'd0),
    .clu_eta       (10'd0),
    .clu_phi       (12'd0),
    .clu_quality   (6'd0),
    .clu_tag       (12'd0),
    .clu_last      (1'b0),
    .ret_valid     (ret_valid),
    .ret_ready     (1'b0),
    .ret_tag       (ret_tag),
    .ret_status    (ret_status),
    .req_valid     (req_valid),
    .req_ready     (1'b0),
    .req_tag       (req_tag),
    .req_layer     (req_layer),
    .req_mask      (req_mask),
    .ans_valid     ({NUM_LAYERS{1'b0}}),
    .ans_ready     (ans_ready),
    .ans_tag       ({12*NUM_LAYERS{1'b0}}),
    .ans_error     ({NUM_LAYERS{1'b0}}),
    .shw_out_valid (shw_out_valid),
    .shw_out_ready (1'b0),
    .shw_out_data  (shw_out_data),
    .shw_in_valid  (1'b0),
    .shw_in_ready  (shw_in_ready),
    .shw_in_data   (54'd0),
    .she_out_valid (she_out_valid),
    .she_out_ready (1'b0),
    .she_out_data  (she_out_data),
    .she_in_valid  (1'b0),
    .she_in_ready  (she_in_ready),
    .she_in_data   (54'd0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Generate the 50 MHz tester clock
  initial begin
    test_clock = 1'b0;
    forever #(HALF_PERIOD) test_clock = ~test_clock;
  end

  // Chain lengths and run length
  int chain_length [CHAINS];
  int compare_bits;
  int shift_cycles;
  int longest;
  int shortest;

  // Shifted and observed bits, one vector of all chains per cycle
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] observed_out [MAX_CYCLES];

  // Count mismatches of one chain against the input delayed by a number of cycles, stopping past a limit
  function automatic int count_mismatches(input int chain, input int delay, input logic invert, input int limit);
    int cycle;
    int mismatches;
    mismatches = 0;
    for (cycle = delay; cycle < shift_cycles && mismatches <= limit; cycle = cycle + 1) begin
      if (observed_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ invert)) begin
        mismatches = mismatches + 1;
      end
    end
    return mismatches;
  endfunction

  // Count one value on one chain's output from a cycle on
  function automatic int count_value(input int chain, input logic value, input int first_cycle);
    int cycle;
    int count;
    count = 0;
    for (cycle = first_cycle; cycle < shift_cycles; cycle = cycle + 1) begin
      if (observed_out[cycle][chain] === value) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Pseudo-random pattern, one 32-bit Galois LFSR a chain
  logic [31:0] pattern [CHAINS];

  function automatic logic [31:0] advance(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
  endfunction

  // Read the run parameters
  initial begin
    int chain;
    int length;
    string name;
    compare_bits = 256;
    void'($value$plusargs("compare_bits=%d", compare_bits));
    longest = 0;
    shortest = MAX_CYCLES;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      name = $sformatf("length%0d=%%d", chain);
      length = -1;
      if (!$value$plusargs(name, length) || length < 0) begin
        $display("FAIL no chain length in a +length%0d argument", chain);
        $finish;
      end
      chain_length[chain] = length;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      if (chain_length[chain] > 0 && chain_length[chain] < shortest) begin
        shortest = chain_length[chain];
      end
    end
    if (longest == 0) begin
      $display("FAIL no chain has a length");
      $finish;
    end
    shift_cycles = longest + SEARCH_RANGE + compare_bits;
    if (shift_cycles > MAX_CYCLES) begin
      $display("FAIL %0d shift cycles exceed the testbench's %0d", shift_cycles, MAX_CYCLES);
      $finish;
    end
  end

  // Sequence
  initial begin
    int cycle;
    int chain;
    int mismatches;
    int failed_chains;
    int delay;
    int found_delay;
    int inverted_delay;
    int first_delay;
    int last_delay;
    int ones;
    int zeros;
    int unknown;

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    #1;
    $display("PHASE shift mode, resets held for 4 cycles");
    repeat (4) @(negedge test_clock);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (2) @(negedge test_clock);

    // Shift, sampling each output before changing the inputs on the falling edge. A bit driven in cycle n then
    // appears in cycle n plus the chain length.
    $display("PHASE shifting %0d cycles, chains of %0d to %0d flops", shift_cycles, shortest, longest);
    for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
      observed_out[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        shifted_in[cycle][chain] = pattern[chain][0];
        pattern[chain] = advance(pattern[chain]);
      end
      scan_in = shifted_in[cycle];
      if (cycle % 1000 == 999) begin
        $display("PHASE %0d of %0d cycles shifted", cycle + 1, shift_cycles);
      end
      @(negedge test_clock);
    end

    // Judge each chain
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] > 0) begin
        mismatches = count_mismatches(chain, chain_length[chain], 1'b0, MAX_CYCLES);
        if (mismatches == 0) begin
          $display("CHAIN %0d PASS, %0d bits out after %0d cycles as shifted in", chain,
                   shift_cycles - chain_length[chain], chain_length[chain]);
          continue;
        end
        ones = count_value(chain, 1'b1, chain_length[chain]);
        zeros = count_value(chain, 1'b0, chain_length[chain]);
        unknown = shift_cycles - chain_length[chain] - ones - zeros;
        $display("CHAIN %0d FAIL, %0d of %0d bits differ at a delay of %0d cycles (%0d ones, %0d zeros, %0d X or Z)",
                 chain, mismatches, shift_cycles - chain_length[chain], chain_length[chain], ones, zeros, unknown);
        first_delay = chain_length[chain] - SEARCH_RANGE;
        last_delay = chain_length[chain] + SEARCH_RANGE;
      end
      else begin
        ones = count_value(chain, 1'b1, longest);
        zeros = count_value(chain, 1'b0, longest);
        unknown = shift_cycles - longest - ones - zeros;
        $display("CHAIN %0d FAIL, no length from the netlist (%0d ones, %0d zeros, %0d X or Z in the last %0d bits)",
                 chain, ones, zeros, unknown, shift_cycles - longest);
        first_delay = 1;
        last_delay = shift_cycles - compare_bits;
      end
      failed_chains = failed_chains + 1;

      // Look for the delay or inversion that the chain shows instead
      found_delay = 0;
      inverted_delay = 0;
      for (delay = first_delay; delay <= last_delay; delay = delay + 1) begin
        if (found_delay == 0 && delay > 0 && count_mismatches(chain, delay, 1'b0, 0) == 0) begin
          found_delay = delay;
        end
        if (inverted_delay == 0 && delay > 0 && count_mismatches(chain, delay, 1'b1, 0) == 0) begin
          inverted_delay = delay;
        end
      end
      if (found_delay > 0) begin
        $display("CHAIN %0d output repeats the input after %0d cycles", chain, found_delay);
      end
      if (inverted_delay > 0) begin
        $display("CHAIN %0d output repeats the inverted input after %0d cycles", chain, inverted_delay);
      end
      if (found_delay == 0 && inverted_delay == 0) begin
        $display("CHAIN %0d output repeats the input at no delay from %0d to %0d cycles", chain, first_delay,
                 last_delay);
      end
    end

    if (failed_chains == 0) begin
      $display("PASS %0d chains flushed, at least %0d bits compared on each", CHAINS, shift_cycles - longest);
    end
    else begin
      $display("FAIL %0d of %0d chains did not flush", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule

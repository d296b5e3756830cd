// Salina-RB reference model

package rb_model_pkg;

  // Sizes
  localparam int NUM_LAYERS = 6;
  localparam int NUM_SEEDS = 16;
  localparam int TABLE_WORDS = 256;
  localparam int SHARE_WIDTH = 54;
  localparam int MASK_WIDTH = 128;
  localparam int TAG_MODULO = 4096;
  localparam int NUM_COLUMNS = 16;
  localparam int NUM_ROWS = 8;
  localparam int SECTOR_MAX = 4095;

  // Sources in sorter order
  localparam int SOURCE_OWN = 0;
  localparam int SOURCE_WEST = 1;
  localparam int SOURCE_EAST = 2;

  // Register addresses
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CONTROL = 'h0004;
  localparam int ADDR_CUTS = 'h0008;
  localparam int ADDR_SHARE_WINDOW = 'h000C;
  localparam int ADDR_SHARE_TIMEOUT = 'h0010;
  localparam int ADDR_ANSWER_TIMEOUT = 'h0014;
  localparam int ADDR_STATUS = 'h0018;
  localparam int ADDR_LAYER_DISABLE = 'h001C;
  localparam int ADDR_LAYER = 'h0020;
  localparam int ADDR_CLUSTERS_IN = 'h0040;
  localparam int ADDR_CLUSTERS_CUT = 'h0044;
  localparam int ADDR_EVENTS_CLOSED = 'h0048;
  localparam int ADDR_SHARE_OUT_DROP_W = 'h004C;
  localparam int ADDR_SHARE_OUT_DROP_E = 'h0050;
  localparam int ADDR_SHARE_STALE_W = 'h0054;
  localparam int ADDR_SHARE_STALE_E = 'h0058;
  localparam int ADDR_SHARE_TIMEOUT_W = 'h005C;
  localparam int ADDR_SHARE_TIMEOUT_E = 'h0060;
  localparam int ADDR_ANSWERS_UNMATCHED = 'h0064;
  localparam int ADDR_EVENTS_TIMED_OUT = 'h0068;
  localparam int ADDR_TAG_ERRORS = 'h006C;
  localparam int ADDR_BEND = 'h1000;
  localparam int ADDR_COT = 'h1400;
  localparam int ADDR_GEOMETRY = 'h2000;
  localparam int GEOMETRY_LAYER_STRIDE = 'h800;

  // Counters in address order
  localparam int NUM_COUNTERS = 12;
  localparam int COUNTER_CLUSTERS_IN = 0;
  localparam int COUNTER_CLUSTERS_CUT = 1;
  localparam int COUNTER_EVENTS_CLOSED = 2;
  localparam int COUNTER_SHARE_OUT_DROP_W = 3;
  localparam int COUNTER_SHARE_OUT_DROP_E = 4;
  localparam int COUNTER_SHARE_STALE_W = 5;
  localparam int COUNTER_SHARE_STALE_E = 6;
  localparam int COUNTER_SHARE_TIMEOUT_W = 7;
  localparam int COUNTER_SHARE_TIMEOUT_E = 8;
  localparam int COUNTER_ANSWERS_UNMATCHED = 9;
  localparam int COUNTER_EVENTS_TIMED_OUT = 10;
  localparam int COUNTER_TAG_ERRORS = 11;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h5242_0300 + NUM_LAYERS;
  localparam logic [31:0] CUTS_RESET = 32'h0000_0001;
  localparam logic [31:0] SHARE_TIMEOUT_RESET = 32'd48;
  localparam logic [31:0] ANSWER_TIMEOUT_RESET = 32'd1024;

  // Retire status codes
  localparam logic [1:0] STATUS_OKAY = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam logic [1:0] STATUS_NO_ANSWER = 2'b10;
  localparam logic [1:0] STATUS_NOT_REQUESTED = 2'b11;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef logic [MASK_WIDTH-1:0] mask_t;
  typedef logic [SHARE_WIDTH-1:0] share_word_t;
  typedef share_word_t share_queue_t[$];

  // Cluster word, laid out as bits [39:0] of a share word
  typedef struct packed {
    logic [5:0] quality;
    logic [11:0] phi;
    logic [9:0] eta;
    logic [11:0] et;
  } cluster_t;

  typedef cluster_t cluster_queue_t[$];

  // Sorter candidate with phi in the receiver's frame
  typedef struct {
    int et;
    int eta;
    int phi;
    int source;
    int arrival;
  } candidate_t;

  typedef candidate_t candidate_queue_t[$];

  typedef struct {
    int phi_scale;
    int z_scale;
    int z_half;
  } layer_constants_t;

  typedef struct {
    int et_min;
    int quality_min;
    int west_window;
    int east_window;
  } cuts_t;

  typedef struct {
    int hw;
    int phi_lo;
    int phi_hi;
    int zc;
    int zw;
    int z_lo;
    int z_hi;
    bit empty;
    int plo;
    int phi_hi_sat;
    int zlo;
    int z_hi_sat;
    int address;
    int bend_index;
    int cot_index;
  } road_t;

  typedef struct {
    int col_lo;
    int col_hi;
    int row_lo;
    int row_hi;
  } module_range_t;

  // Table contents
  class rb_tables;
    logic [15:0] bend[TABLE_WORDS];
    logic [15:0] cot[TABLE_WORDS];
    logic [63:0] geometry[NUM_LAYERS][TABLE_WORDS];

    function new();
      for (int w = 0; w < TABLE_WORDS; w++) begin
        bend[w] = '0;
        cot[w] = '0;
        for (int l = 0; l < NUM_LAYERS; l++) geometry[l][w] = '0;
      end
    endfunction

    function rb_tables copy();
      rb_tables result = new();
      for (int w = 0; w < TABLE_WORDS; w++) begin
        result.bend[w] = bend[w];
        result.cot[w] = cot[w];
        for (int l = 0; l < NUM_LAYERS; l++) result.geometry[l][w] = geometry[l][w];
      end
      return result;
    endfunction
  endclass

  // Cluster from input fields
  function automatic cluster_t make_cluster(int et, int eta, int phi, int quality);
    cluster_t c;
    c.et = et[11:0];
    c.eta = eta[9:0];
    c.phi = phi[11:0];
    c.quality = quality[5:0];
    return c;
  endfunction

  // Cuts and forwarding
  function automatic bit is_empty(cluster_t c);
    return c.et == 12'd0;
  endfunction

  function automatic bit is_kept(cluster_t c, cuts_t cuts);
    if (is_empty(c)) return 1'b0;
    return (int'(c.et) >= cuts.et_min) && (int'(c.quality) >= cuts.quality_min);
  endfunction

  function automatic bit is_cut(cluster_t c, cuts_t cuts);
    return !is_empty(c) && !is_kept(c, cuts);
  endfunction

  function automatic bit forwards_west(cluster_t c, cuts_t cuts);
    return is_kept(c, cuts) && (int'(c.phi) < cuts.west_window);
  endfunction

  function automatic bit forwards_east(cluster_t c, cuts_t cuts);
    return is_kept(c, cuts) && ((SECTOR_MAX - int'(c.phi)) < cuts.east_window);
  endfunction

  function automatic bit forwards(cluster_t c, cuts_t cuts, int side);
    return (side == SOURCE_WEST) ? forwards_west(c, cuts) : forwards_east(c, cuts);
  endfunction

  // Share word fields
  function automatic share_word_t share_word(cluster_t c, int tag, bit last, bit end_flag);
    share_word_t w;
    w[39:0] = end_flag ? 40'd0 : c;
    w[51:40] = tag[11:0];
    w[52] = last;
    w[53] = end_flag;
    return w;
  endfunction

  function automatic cluster_t share_cluster(share_word_t w);
    return cluster_t'(w[39:0]);
  endfunction

  function automatic int share_tag(share_word_t w);
    return int'(w[51:40]);
  endfunction

  function automatic bit share_last(share_word_t w);
    return w[52];
  endfunction

  function automatic bit share_end(share_word_t w);
    return w[53];
  endfunction

  // Words that one event sends on one side, given its own words in input order
  function automatic share_queue_t share_words(cluster_queue_t own, int tag, cuts_t cuts, int side);
    share_queue_t result;
    int last_index = own.size() - 1;
    for (int i = 0; i <= last_index; i++) begin
      if (forwards(own[i], cuts, side)) result.push_back(share_word(own[i], tag, i == last_index, 1'b0));
    end
    if (last_index < 0 || !forwards(own[last_index], cuts, side)) begin
      result.push_back(share_word(cluster_t'(0), tag, 1'b1, 1'b1));
    end
    return result;
  endfunction

  // Phi frame change at the receiver
  function automatic int receiver_phi(int phi, int source);
    if (source == SOURCE_WEST) return phi - 4096;
    if (source == SOURCE_EAST) return phi + 4096;
    return phi;
  endfunction

  function automatic candidate_t make_candidate(cluster_t c, int source, int arrival);
    candidate_t result;
    result.et = int'(c.et);
    result.eta = int'(c.eta);
    result.phi = receiver_phi(int'(c.phi), source);
    result.source = source;
    result.arrival = arrival;
    return result;
  endfunction

  // Total order of the sorter
  function automatic bit ranks_before(candidate_t a, candidate_t b);
    if (a.et != b.et) return a.et > b.et;
    if (a.source != b.source) return a.source < b.source;
    return a.arrival < b.arrival;
  endfunction

  // Top seeds in rank order
  function automatic candidate_queue_t top_seeds(candidate_queue_t all);
    candidate_queue_t ordered;
    foreach (all[i]) begin
      int position = ordered.size();
      for (int j = 0; j < ordered.size(); j++) begin
        if (ranks_before(all[i], ordered[j])) begin
          position = j;
          break;
        end
      end
      ordered.insert(position, all[i]);
    end
    while (ordered.size() > NUM_SEEDS) void'(ordered.pop_back());
    return ordered;
  endfunction

  // Candidates of one event: own kept words, then the clusters of each side
  function automatic candidate_queue_t event_candidates(cluster_queue_t own, cuts_t cuts,
                                                        cluster_queue_t west, cluster_queue_t east);
    candidate_queue_t result;
    foreach (own[i]) begin
      if (is_kept(own[i], cuts)) result.push_back(make_candidate(own[i], SOURCE_OWN, i));
    end
    foreach (west[i]) result.push_back(make_candidate(west[i], SOURCE_WEST, i));
    foreach (east[i]) result.push_back(make_candidate(east[i], SOURCE_EAST, i));
    return result;
  endfunction

  // Layer constants from a LAYER_l register value
  function automatic layer_constants_t layer_constants(logic [31:0] value);
    layer_constants_t k;
    k.phi_scale = int'(value[7:0]);
    k.z_scale = int'(value[15:8]);
    k.z_half = int'(value[23:16]);
    return k;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Road arithmetic of one seed in one layer
  function automatic road_t road(candidate_t seed, layer_constants_t k, logic [15:0] bend, logic [15:0] cot);
    road_t r;
    int product;
    int phis;
    int zcs;

    // Phi window
    r.bend_index = seed.et >> 4;
    r.cot_index = seed.eta >> 2;
    r.hw = ((int'(bend) * k.phi_scale) >> 8) & 'hFFFF;
    r.phi_lo = seed.phi - r.hw;
    r.phi_hi = seed.phi + r.hw;

    // Z window, product floored
    product = int'($signed(cot)) * k.z_scale;
    r.zc = (product >>> 8) + 2048;
    r.zw = k.z_half * 8;
    r.z_lo = r.zc - r.zw;
    r.z_hi = r.zc + r.zw;

    // Empty road and saturation
    r.empty = (r.phi_hi < 0) || (r.phi_lo > SECTOR_MAX) || (r.z_hi < 0) || (r.z_lo > SECTOR_MAX);
    r.plo = (r.phi_lo < 0) ? 0 : r.phi_lo;
    r.phi_hi_sat = (r.phi_hi > SECTOR_MAX) ? SECTOR_MAX : r.phi_hi;
    r.zlo = (r.z_lo < 0) ? 0 : r.z_lo;
    r.z_hi_sat = (r.z_hi > SECTOR_MAX) ? SECTOR_MAX : r.z_hi;

    // Geometry bin of the centre
    phis = clamp(seed.phi, 0, SECTOR_MAX);
    zcs = clamp(r.zc, 0, SECTOR_MAX);
    r.address = 16 * (zcs >> 8) + (phis >> 8);
    return r;
  endfunction

  // Module range of a road from its geometry word
  function automatic module_range_t module_range(road_t r, logic [63:0] word);
    module_range_t m;
    int col_base = int'(word[3:0]);
    int row_base = int'(word[6:4]);
    int phi_edge_lo = int'(word[19:8]);
    int phi_edge_hi = int'(word[31:20]);
    int z_edge_lo = int'(word[43:32]);
    int z_edge_hi = int'(word[55:44]);

    // Columns
    if (r.plo >= phi_edge_lo) m.col_lo = col_base;
    else m.col_lo = col_base - 1 - ((phi_edge_lo - r.plo - 1) >> 8);
    if (m.col_lo < 0) m.col_lo = 0;
    if (r.phi_hi_sat < phi_edge_hi) m.col_hi = col_base;
    else m.col_hi = col_base + 1 + ((r.phi_hi_sat - phi_edge_hi) >> 8);
    if (m.col_hi > NUM_COLUMNS - 1) m.col_hi = NUM_COLUMNS - 1;

    // Rows
    if (r.zlo >= z_edge_lo) m.row_lo = row_base;
    else m.row_lo = row_base - 1 - ((z_edge_lo - r.zlo - 1) >> 9);
    if (m.row_lo < 0) m.row_lo = 0;
    if (r.z_hi_sat < z_edge_hi) m.row_hi = row_base;
    else m.row_hi = row_base + 1 + ((r.z_hi_sat - z_edge_hi) >> 9);
    if (m.row_hi > NUM_ROWS - 1) m.row_hi = NUM_ROWS - 1;
    return m;
  endfunction

  function automatic mask_t range_mask(module_range_t m);
    mask_t mask = '0;
    for (int row = m.row_lo; row <= m.row_hi; row++) begin
      for (int col = m.col_lo; col <= m.col_hi; col++) mask[NUM_COLUMNS * row + col] = 1'b1;
    end
    return mask;
  endfunction

  // Mask of one seed in one layer
  function automatic mask_t seed_mask(candidate_t seed, int layer, layer_constants_t k, rb_tables tables);
    road_t r = road(seed, k, tables.bend[seed.et >> 4], tables.cot[seed.eta >> 2]);
    if (r.empty) return '0;
    return range_mask(module_range(r, tables.geometry[layer][r.address]));
  endfunction

  // Masks of one event in every layer
  function automatic void event_masks(candidate_queue_t seeds, layer_constants_t k[NUM_LAYERS], rb_tables tables,
                                      output mask_t masks[NUM_LAYERS]);
    for (int l = 0; l < NUM_LAYERS; l++) begin
      masks[l] = '0;
      foreach (seeds[i]) masks[l] |= seed_mask(seeds[i], l, k[l], tables);
    end
  endfunction

  // Masks of one event from its own words and the clusters shared with it
  function automatic void masks_from_clusters(cluster_queue_t own, cuts_t cuts, cluster_queue_t west,
                                              cluster_queue_t east, layer_constants_t k[NUM_LAYERS],
                                              rb_tables tables, output mask_t masks[NUM_LAYERS]);
    candidate_queue_t seeds = top_seeds(event_candidates(own, cuts, west, east));
    event_masks(seeds, k, tables, masks);
  endfunction

  // Register map
  function automatic bit is_layer_register(int address);
    return address >= ADDR_LAYER && address < ADDR_LAYER + 4 * NUM_LAYERS && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_counter(int address);
    return address >= ADDR_CLUSTERS_IN && address <= ADDR_TAG_ERRORS && address[1:0] == 2'b00;
  endfunction

  function automatic int counter_index(int address);
    return (address - ADDR_CLUSTERS_IN) >> 2;
  endfunction

  function automatic bit is_register(int address);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address <= ADDR_STATUS) return 1'b1;
    return is_layer_register(address) || is_counter(address);
  endfunction

  function automatic bit is_writable_register(int address);
    return address == ADDR_CONTROL || address == ADDR_CUTS || address == ADDR_SHARE_WINDOW ||
           address == ADDR_SHARE_TIMEOUT || address == ADDR_ANSWER_TIMEOUT || is_layer_register(address);
  endfunction

  // Bits that a register holds
  function automatic logic [31:0] register_field_mask(int address);
    case (address)
      ADDR_CONTROL: return 32'h0000_0003;
      ADDR_CUTS: return 32'h003F_0FFF;
      ADDR_SHARE_WINDOW: return 32'h07FF_07FF;
      ADDR_SHARE_TIMEOUT: return 32'h0000_003F;
      ADDR_ANSWER_TIMEOUT: return 32'h0000_FFFF;
      default: return is_layer_register(address) ? 32'h00FF_FFFF : 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset_value(int address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CUTS: return CUTS_RESET;
      ADDR_SHARE_TIMEOUT: return SHARE_TIMEOUT_RESET;
      ADDR_ANSWER_TIMEOUT: return ANSWER_TIMEOUT_RESET;
      default: return 32'h0;
    endcase
  endfunction

  // Register value after a write with byte strobes
  function automatic logic [31:0] register_after_write(int address, logic [31:0] old_value, logic [31:0] data,
                                                       logic [3:0] strobe);
    logic [31:0] merged = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) merged[8*b +: 8] = data[8*b +: 8];
    end
    return merged & register_field_mask(address);
  endfunction

  // Table address decoding: target 0 bend, 1 cot, 2 + l geometry of layer l; half 1 is the high half
  function automatic bit decode_table(int address, output int target, output int index, output int half);
    target = -1;
    index = 0;
    half = 0;
    if (address[1:0] != 2'b00) return 1'b0;
    if (address >= ADDR_BEND && address < ADDR_BEND + 4 * TABLE_WORDS) begin
      target = 0;
      index = (address - ADDR_BEND) >> 2;
      return 1'b1;
    end
    if (address >= ADDR_COT && address < ADDR_COT + 4 * TABLE_WORDS) begin
      target = 1;
      index = (address - ADDR_COT) >> 2;
      return 1'b1;
    end
    if (address >= ADDR_GEOMETRY && address < ADDR_GEOMETRY + GEOMETRY_LAYER_STRIDE * NUM_LAYERS) begin
      target = 2 + (address - ADDR_GEOMETRY) / GEOMETRY_LAYER_STRIDE;
      index = ((address - ADDR_GEOMETRY) % GEOMETRY_LAYER_STRIDE) >> 3;
      half = (address >> 2) & 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int bend_address(int w);
    return ADDR_BEND + 4 * w;
  endfunction

  function automatic int cot_address(int w);
    return ADDR_COT + 4 * w;
  endfunction

  function automatic int geometry_address(int layer, int w, int half);
    return ADDR_GEOMETRY + GEOMETRY_LAYER_STRIDE * layer + 8 * w + 4 * half;
  endfunction

  // Geometry word from its fields
  function automatic logic [63:0] geometry_word(int col_base, int row_base, int phi_edge_lo, int phi_edge_hi,
                                                int z_edge_lo, int z_edge_hi, int spare);
    logic [63:0] w = '0;
    w[3:0] = col_base[3:0];
    w[6:4] = row_base[2:0];
    w[19:8] = phi_edge_lo[11:0];
    w[31:20] = phi_edge_hi[11:0];
    w[43:32] = z_edge_lo[11:0];
    w[55:44] = z_edge_hi[11:0];
    w[63:56] = spare[7:0];
    return w;
  endfunction

  // Retire status of one layer
  function automatic logic [1:0] layer_status(bit answered, bit error_flag);
    if (!answered) return STATUS_NO_ANSWER;
    return error_flag ? STATUS_ERROR : STATUS_OKAY;
  endfunction

  // Retire status of a layer that may be out of service
  function automatic logic [1:0] retire_code(bit disabled, bit answered, bit error);
    if (disabled) return STATUS_NOT_REQUESTED;
    return layer_status(answered, error);
  endfunction

endpackage

// Salina-RB testbench records

package rb_bench_pkg;
  import rb_model_pkg::*;

`ifdef BENCH_MODEL_RELEASE_1_1
  // Release 1.2 names that the release 1.1 model lacks, for the run that measures release 1.1
  localparam int ADDR_LAYER_DISABLE = 'h001C;
  localparam logic [1:0] STATUS_NOT_REQUESTED = 2'b11;

  function automatic logic [1:0] retire_code(bit disabled, bit answered, bit error);
    if (disabled) return STATUS_NOT_REQUESTED;
    return layer_status(answered, error);
  endfunction
`endif

  localparam logic [NUM_LAYERS-1:0] ALL_LAYERS = '1;

  // First address past the geometry tables
  localparam int GEOMETRY_END = ADDR_GEOMETRY + GEOMETRY_LAYER_STRIDE * NUM_LAYERS;

  // Share sides as the bench indexes them
  localparam int SIDE_WEST = 0;
  localparam int SIDE_EAST = 1;

  // Resets that a run applies together
  localparam int RESETS_ACLK = 0;
  localparam int RESETS_CLK = 1;
  localparam int RESETS_BOTH = 2;

  function automatic int side_source(int side);
    return (side == SIDE_WEST) ? SOURCE_WEST : SOURCE_EAST;
  endfunction

  function automatic string side_name(int side);
    return (side == SIDE_WEST) ? "west" : "east";
  endfunction

  // Settings that decide an event's masks
  class event_variant;
    cuts_t cuts;
    bit side_enabled[2];
    rb_tables tables;
    string label;
    mask_t option_masks[NUM_LAYERS][$];
    bit alive;
  endclass

  // One event at this sector and its two neighbours
  class bench_event;
    int tag;
    string label;

    // Own words and their handshakes
    cluster_queue_t own;
    int own_edges[$];
    int first_edge = -1;
    int last_edge = -1;

    // Neighbours: clusters that each sends
    cluster_queue_t shared[2];
    int neighbour_size[2];
    bit sends_to_us[2];
    bit uncertain_share;

    // Settings, one or more candidates where a boundary makes the outcome free
    event_variant variants[$];

    // Requests
    int requests_taken;
    int previous_layer;
    int request_edges[NUM_LAYERS];
    mask_t request_masks[NUM_LAYERS];
    int request_load_edge = -1;
    bit fresh_close;
    int close_edge = -1;
    int close_low = -1;
    event_variant candidates[$];

    // Layers out of service: the sets that the close may have taken, one once the requests have ended
    logic [NUM_LAYERS-1:0] disable_options[$];
    logic [NUM_LAYERS-1:0] disabled;
    bit requests_done;
    bit disable_in_window;
    bit disable_took_new;
    int disable_change = -1;
    int closed_by = -1;

    // Scoreboard
    bit answered[NUM_LAYERS];
    bit error_flag[NUM_LAYERS];
    int retire_edge = -1;
    int retire_load_edge = -1;
    int complete_edge = -1;
    bit retired;

    // Timing checks
    int latency = -1;
    bit measured;
    bit timing_checked;
    bit lost;

    function new(int event_tag);
      tag = event_tag;
      for (int s = 0; s < 2; s++) begin
        neighbour_size[s] = 0;
        sends_to_us[s] = 1'b0;
      end
      uncertain_share = 1'b0;
      for (int l = 0; l < NUM_LAYERS; l++) begin
        request_edges[l] = -1;
        answered[l] = 1'b0;
        error_flag[l] = 1'b0;
      end
      requests_taken = 0;
      previous_layer = -1;
      disabled = '0;
      requests_done = 1'b0;
      disable_in_window = 1'b0;
      disable_took_new = 1'b0;
      fresh_close = 1'b0;
      retired = 1'b0;
      measured = 1'b0;
      timing_checked = 1'b0;
      lost = 1'b0;
      label = "";
    endfunction

    function int own_clusters();
      int count = 0;
      foreach (own[i]) if (!is_empty(own[i])) count++;
      return count;
    endfunction

    // Handshake edge of the last request, the highest enabled layer's, or -1
    function int last_request();
      for (int l = NUM_LAYERS - 1; l >= 0; l--) if (!disabled[l]) return requests_done ? request_edges[l] : -1;
      return -1;
    endfunction

    function bit all_disabled();
      return requests_done && disabled == ALL_LAYERS;
    endfunction

    // Largest cluster count of the event at this sector and its neighbours
    function int largest_size();
      int n = own_clusters();
      for (int s = 0; s < 2; s++) if (sends_to_us[s] && neighbour_size[s] > n) n = neighbour_size[s];
      return n;
    endfunction
  endclass

  // Word that this sector is expected to send to a neighbour
  class share_expect;
    share_word_t word;
    bench_event owner;
    int own_index;
    bit optional;
  endclass

  // Word that the bench sends as a neighbour
  class share_send;
    int side;
    share_word_t word;
    bench_event owner;
    int cluster_index;
    bench_event anchor;
    int offset;
    int absolute_edge = -1;
    int handshake_edge = -1;
    bit dropped;
    bit uncertain;
  endclass

  // Own word that the bench sends on clu_*
  class own_send;
    cluster_t word;
    int tag;
    bit last;
    int gap;
    bench_event owner;
    int index;
  endclass

  // Answer that the bench sends on one port
  class answer_send;
    int port;
    int tag;
    bit error_flag;
    int earliest_edge;
    int handshake_edge = -1;
  endclass

  // One AXI4-Lite access and its outcome
  class axi_request;
    int address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    logic [1:0] response = 2'b11;
    bit done;
    bit finished;
    int complete_edge = -1;
  endclass

endpackage

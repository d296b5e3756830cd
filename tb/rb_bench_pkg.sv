// Salina-RB testbench records

package rb_bench_pkg;
  import rb_model_pkg::*;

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

    // Settings, one or more candidates where a boundary makes the outcome free
    event_variant variants[$];

    // Requests
    int next_layer;
    int request_edges[NUM_LAYERS];
    int request_load_edge = -1;
    bit fresh_close;
    int close_edge = -1;
    int close_low = -1;
    event_variant candidates[$];

    // Scoreboard
    bit answered[NUM_LAYERS];
    bit error_flag[NUM_LAYERS];
    int retire_edge = -1;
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
      for (int l = 0; l < NUM_LAYERS; l++) begin
        request_edges[l] = -1;
        answered[l] = 1'b0;
        error_flag[l] = 1'b0;
      end
      next_layer = 0;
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

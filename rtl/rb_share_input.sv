// Share input queue

module rb_share_input (
  input  logic        clk,
  input  logic        rst_clk_n,

  // Share input port, without the quality field
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_word,

  // Queue head to the sorter: end [35], last [34], cluster fields [33:0], and its tag against the open and next tags
  output logic        head_valid,
  output logic [35:0] head_word,
  input  logic [11:0] open_tag,
  input  logic [11:0] next_tag,
  output logic        head_current,
  output logic        head_behind,
  output logic [11:0] head_tag,
  output logic        head_current_next,
  output logic        head_behind_next,
  input  logic        head_pop,

  // Words popped while no own word has opened the event stay queued until the first own word commits or replays them
  input  logic        hold,
  input  logic        commit,
  input  logic        replay,

  output logic        busy
);

  // Every word taken is written into a circular buffer of 32 and stays there until it is freed. The head sits in
  // its own register, loaded from the buffer or straight from the port register, so the tag compare starts at a flop.
  localparam int STORAGE_WORDS = 32;
  localparam logic [5:0] CAPACITY = 6'd32;

  logic        port_valid;
  logic [47:0] port_word;
  logic        first_valid;
  logic [47:0] first_word;
  logic [47:0] storage [STORAGE_WORDS];
  logic [5:0]  written_count;
  logic [5:0]  read_count;
  logic [5:0]  popped_count;
  logic [5:0]  freed_count;
  logic [5:0]  taken_count;
  logic [5:0]  occupancy;
  logic        holding;
  logic        reloading;
  logic        holding_next;
  logic        room;
  logic        room_after_take;
  logic        take;
  logic        unread;
  logic        first_load;
  logic        frees;
  logic [11:0] first_tag;
  logic [11:0] port_tag;
  logic        first_current;
  logic        port_current;
  logic        first_behind;
  logic        port_behind;
  logic        first_current_next;
  logic        port_current_next;
  logic        first_behind_next;
  logic        port_behind_next;

  // Present the head register, or the port register straight behind an empty queue. In the cycle after a replay
  // the head register is empty while older words wait in the buffer, so nothing is presented.
  assign head_valid = first_valid | (port_valid & ~reloading);
  assign head_word = first_valid ? {first_word[47:46], first_word[33:0]} : {port_word[47:46], port_word[33:0]};

  // Compare both candidates for the head with the open tag, and select late.
  // A tag is behind when the open tag leads it by 1 to 2047. That is the sign of the open tag minus the tag,
  // formed from the top bits and an 11-bit compare, which is shorter than a full subtraction.
  assign first_tag = first_word[45:34];
  assign port_tag = port_word[45:34];
  assign first_current = first_tag == open_tag;
  assign port_current = port_tag == open_tag;
  assign first_behind = ~first_current & ~(open_tag[11] ^ first_tag[11] ^ (open_tag[10:0] < first_tag[10:0]));
  assign port_behind = ~port_current & ~(open_tag[11] ^ port_tag[11] ^ (open_tag[10:0] < port_tag[10:0]));
  assign head_current = first_valid ? first_current : port_current;
  assign head_behind = first_valid ? first_behind : port_behind;
  assign head_tag = first_valid ? first_tag : port_tag;

  // Judge the head against the next tag too, for the close edge
  assign first_current_next = first_tag == next_tag;
  assign port_current_next = port_tag == next_tag;
  assign first_behind_next = ~first_current_next & ~(next_tag[11] ^ first_tag[11] ^ (next_tag[10:0] < first_tag[10:0]));
  assign port_behind_next = ~port_current_next & ~(next_tag[11] ^ port_tag[11] ^ (next_tag[10:0] < port_tag[10:0]));
  assign head_current_next = first_valid ? first_current_next : port_current_next;
  assign head_behind_next = first_valid ? first_behind_next : port_behind_next;

  // Load the head from the next unread word, which is the port register when the buffer holds none.
  // The port register is written into the buffer on the same edge, so the read count moves past it either way.
  assign take = in_valid & in_ready;
  assign unread = written_count != read_count;
  assign first_load = ~first_valid | head_pop;

  // Free popped words unless they are held, and hold ready low once the words not freed fill the queue.
  // Words in and out are counted apart so that the late pop only enables a counter.
  assign holding_next = (holding | (head_pop & hold)) & ~commit & ~replay;
  assign frees = head_pop & ~hold & ~holding;
  assign occupancy = taken_count - freed_count;
  assign room = occupancy < CAPACITY;
  assign room_after_take = occupancy < CAPACITY - 6'd1;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      port_valid <= 1'b0;
      first_valid <= 1'b0;
      written_count <= 6'd0;
      read_count <= 6'd0;
      popped_count <= 6'd0;
      freed_count <= 6'd0;
      taken_count <= 6'd0;
      holding <= 1'b0;
      reloading <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      port_valid <= take;
      if (port_valid) begin
        written_count <= written_count + 6'd1;
      end
      if (take) begin
        taken_count <= taken_count + 6'd1;
      end
      holding <= holding_next;
      reloading <= replay;

      // Replay from the oldest word not freed, whose head register loads on the next edge
      if (replay) begin
        first_valid <= 1'b0;
        read_count <= freed_count;
        popped_count <= freed_count;
      end else begin
        if (first_load) begin
          first_valid <= unread | (port_valid & (first_valid | ~head_pop));
          if (unread | port_valid) begin
            read_count <= read_count + 6'd1;
          end
        end
        if (head_pop) begin
          popped_count <= popped_count + 6'd1;
        end
        if (!holding_next) begin
          freed_count <= popped_count + {5'd0, head_pop};
        end
      end

      in_ready <= frees | (take ? room_after_take : room);
    end
  end

  // Load the port register whenever ready is high, and the head register whenever it is free or popped
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      port_word <= '0;
      first_word <= '0;
      for (int i = 0; i < STORAGE_WORDS; i++) begin
        storage[i] <= '0;
      end
    end else begin
      if (in_ready) begin
        port_word <= in_word;
      end
      if (first_load & ~replay) begin
        first_word <= unread ? storage[read_count[4:0]] : port_word;
      end
      if (port_valid) begin
        storage[written_count[4:0]] <= port_word;
      end
    end
  end

  assign busy = in_valid | port_valid | first_valid | ~in_ready | holding | commit | replay | reloading | unread;

endmodule

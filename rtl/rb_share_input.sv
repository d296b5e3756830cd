// Share input queue

module rb_share_input (
  input  logic        clk,
  input  logic        rst_clk_n,

  // Share input port, without the quality field
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_word,

  // Queue head to the sorter: end [35], last [34], cluster fields [33:0], and its tag against the open tag
  output logic        head_valid,
  output logic [35:0] head_word,
  input  logic [11:0] open_tag,
  output logic        head_current,
  output logic        head_behind,
  input  logic        head_pop,

  output logic        busy
);

  // The first word sits in its own register, so the head needs no read multiplexer.
  // The storage behind it holds 31 words, for a queue of 32.
  localparam int STORAGE_WORDS = 31;
  localparam logic [4:0] LAST_INDEX = 5'd30;
  localparam logic [5:0] CAPACITY = 6'd32;

  logic        port_valid;
  logic [47:0] port_word;
  logic        first_valid;
  logic [47:0] first_word;
  logic [47:0] storage [STORAGE_WORDS];
  logic [4:0]  read_index;
  logic [4:0]  write_index;
  logic [4:0]  stored;
  logic [5:0]  occupancy;
  logic [5:0]  occupancy_taken;
  logic        take;
  logic        storage_empty;
  logic        write_storage;
  logic        read_storage;
  logic        first_load;
  logic [11:0] first_difference;
  logic [11:0] port_difference;

  // Present the first word, or the port register straight behind an empty queue
  assign head_valid = first_valid | port_valid;
  assign head_word = first_valid ? {first_word[47:46], first_word[33:0]} : {port_word[47:46], port_word[33:0]};

  // Compare both candidates for the head with the open tag, and select late
  assign first_difference = first_word[45:34] - open_tag;
  assign port_difference = port_word[45:34] - open_tag;
  assign head_current = first_valid ? (first_difference == 12'd0) : (port_difference == 12'd0);
  assign head_behind = first_valid ? (first_difference[11] & (|first_difference[10:0])) :
                                     (port_difference[11] & (|port_difference[10:0]));

  // Move words between the port register, the first register and the storage
  assign take = in_valid & in_ready;
  assign storage_empty = stored == 5'd0;
  assign read_storage = first_valid & head_pop & ~storage_empty;
  assign write_storage = port_valid & first_valid & ~(head_pop & storage_empty);
  assign first_load = first_valid ? head_pop : (port_valid & ~head_pop);

  // Count every word from the port register on, and hold ready low once they fill the queue.
  // Ready never lets the count pass the capacity, so a pop always leaves room for one more word.
  assign occupancy_taken = occupancy + {5'd0, take};

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      port_valid <= 1'b0;
      first_valid <= 1'b0;
      read_index <= 5'd0;
      write_index <= 5'd0;
      stored <= 5'd0;
      occupancy <= 6'd0;
      in_ready <= 1'b0;
    end else begin
      port_valid <= take;
      if (first_load) begin
        first_valid <= first_valid ? (~storage_empty | port_valid) : 1'b1;
      end
      if (read_storage) begin
        read_index <= (read_index == LAST_INDEX) ? 5'd0 : read_index + 5'd1;
      end
      if (write_storage) begin
        write_index <= (write_index == LAST_INDEX) ? 5'd0 : write_index + 5'd1;
      end
      stored <= stored + {4'd0, write_storage} - {4'd0, read_storage};
      occupancy <= occupancy_taken - {5'd0, head_pop};
      in_ready <= head_pop | (occupancy_taken < CAPACITY);
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      port_word <= '0;
      first_word <= '0;
      for (int i = 0; i < STORAGE_WORDS; i++) begin
        storage[i] <= '0;
      end
    end else begin
      if (take) begin
        port_word <= in_word;
      end
      if (first_load) begin
        first_word <= (first_valid & ~storage_empty) ? storage[read_index] : port_word;
      end
      if (write_storage) begin
        storage[write_index] <= port_word;
      end
    end
  end

  assign busy = in_valid | port_valid | first_valid | ~in_ready;

endmodule

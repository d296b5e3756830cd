// Own word FIFO

module rb_own_fifo (
  input  logic          clk,
  input  logic          rst_clk_n,

  // Words from the classification register
  input  logic          push_valid,
  input  logic [47:0]   push_word,
  output logic          full,

  // The three oldest words, the pushed word included, to the sorter
  output logic [2:0]    head_valid,
  output logic [143:0]  head_word,
  input  logic [1:0]    pop_count,

  output logic          busy
);

  localparam int DEPTH = 32;

  logic [47:0]      storage [DEPTH];
  logic [DEPTH-1:0] read_select;
  logic [4:0]       write_index;
  logic [DEPTH-1:0] level;
  logic [DEPTH+2:0] level_pushed;
  logic [47:0]      stored_word [3];

  // Read the three oldest words. The read pointer is one-hot, so that the read multiplexers need no decoder.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      stored_word[i] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        stored_word[i] = stored_word[i] | ({48{read_select[k]}} & storage[(k + i) % DEPTH]);
      end
    end
  end

  // Bypass the storage for the word just pushed.
  // The pushed word is always written too, and popping it in the same cycle only moves the read pointer past it.
  // The count is kept as a thermometer code, bit i set while more than i words are stored.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (level[i]) begin
        head_valid[i] = 1'b1;
        head_word[48*i +: 48] = stored_word[i];
      end else begin
        head_valid[i] = ((i == 0) | level[(i + DEPTH - 1) % DEPTH]) & push_valid;
        head_word[48*i +: 48] = push_word;
      end
    end
  end

  // Shift the thermometer up by the push first, so that the late pop count only selects among its bits
  always_comb begin
    level_pushed = '0;
    for (int i = 0; i < DEPTH; i++) begin
      level_pushed[i] = push_valid ? ((i == 0) | level[(i + DEPTH - 1) % DEPTH]) : level[i];
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      write_index <= 5'd0;
      level <= '0;
    end else begin
      case (pop_count)
        2'd1: read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        2'd2: read_select <= {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
        2'd3: read_select <= {read_select[DEPTH-4:0], read_select[DEPTH-1:DEPTH-3]};
        default: read_select <= read_select;
      endcase
      write_index <= write_index + {4'd0, push_valid};
      for (int i = 0; i < DEPTH; i++) begin
        level[i] <= level_pushed[i + int'(pop_count)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (push_valid) begin
      storage[write_index] <= push_word;
    end
  end

  assign full = level[DEPTH-1];
  assign busy = level[0];

endmodule

// Share output port

module rb_share_output (
  input  logic        clk,
  input  logic        rst_clk_n,

  input  logic        enable,
  input  logic [5:0]  timeout,

  // Words from the classification register
  input  logic        push_valid,
  input  logic [53:0] push_word,
  output logic        push_ready,

  // Share output port
  output logic        out_valid,
  input  logic        out_ready,
  output logic [53:0] out_data,

  output logic        drop,
  output logic        busy
);

  localparam int LAST_BIT = 52;

  logic        head_valid;
  logic        tail_valid;
  logic [53:0] tail_word;
  logic        dropping;
  logic        dropping_next;
  logic [5:0]  wait_count;
  logic        handshake;
  logic        expire;
  logic        discard;
  logic        head_free;

  // Decide what leaves the head at this edge.
  // A head word without out_valid belongs to a dropped event or a disabled side, and it is dropped here.
  assign handshake = out_valid & out_ready;
  assign expire = out_valid & ~out_ready & (wait_count >= timeout);
  assign discard = head_valid & ~handshake & (~enable | ~out_valid | expire);
  assign head_free = ~head_valid | handshake | discard;

  // Drop the rest of an event after a timeout, up to and including its last word
  always_comb begin
    if (!enable) begin
      dropping_next = 1'b0;
    end else if (discard && out_data[LAST_BIT]) begin
      dropping_next = 1'b0;
    end else if (expire) begin
      dropping_next = 1'b1;
    end else begin
      dropping_next = dropping;
    end
  end

  // Advance the head and the skid register
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      head_valid <= 1'b0;
      out_valid <= 1'b0;
      tail_valid <= 1'b0;
      push_ready <= 1'b0;
      dropping <= 1'b0;
      wait_count <= 6'd0;
      drop <= 1'b0;
    end else begin
      dropping <= dropping_next;
      drop <= discard;
      if (head_free) begin
        head_valid <= tail_valid | push_valid;
        out_valid <= (tail_valid | push_valid) & enable & ~dropping_next;
        tail_valid <= 1'b0;
        push_ready <= 1'b1;
        wait_count <= 6'd0;
      end else begin
        tail_valid <= tail_valid | push_valid;
        push_ready <= ~(tail_valid | push_valid);
        if (wait_count != 6'd63) begin
          wait_count <= wait_count + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      out_data <= '0;
      tail_word <= '0;
    end else begin
      if (head_free && (tail_valid || push_valid)) begin
        out_data <= tail_valid ? tail_word : push_word;
      end
      if (push_valid) begin
        tail_word <= push_word;
      end
    end
  end

  assign busy = head_valid | tail_valid | drop | ~push_ready;

endmodule

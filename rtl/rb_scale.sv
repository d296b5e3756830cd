// Table word scaled by a layer constant

module rb_scale #(
  parameter bit SIGNED_WORD = 1'b0
) (
  input  logic [15:0] word,
  input  logic [7:0]  scale,
  output logic [23:0] sum_row,
  output logic [23:0] carry_row
);

  logic [23:0] row [8];
  logic [23:0] sum0;
  logic [23:0] sum1;
  logic [23:0] sum2;
  logic [23:0] sum3;
  logic [23:0] sum4;
  logic [23:0] carry0;
  logic [23:0] carry1;
  logic [23:0] carry2;
  logic [23:0] carry3;
  logic [23:0] carry4;

  // Reduce three rows to a sum row and a carry row
  function automatic logic [47:0] compress(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    logic [23:0] sum_bits;
    logic [22:0] majority;
    sum_bits = x ^ y ^ z;
    majority = (x[22:0] & y[22:0]) | (x[22:0] & z[22:0]) | (y[22:0] & z[22:0]);
    return {majority, 1'b0, sum_bits};
  endfunction

  // Form the partial products
  // A signed word enters each row with its sign bit inverted instead of sign-extended, and the rows' common
  // correction of -255 * 2^15 (0x808000 modulo 2^24) is merged into row 0. The sign bit then drives one gate
  // per row instead of up to eight.
  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [15:0] selected;

    assign selected = word & {16{scale[j]}};

    if (!SIGNED_WORD) begin : g_unsigned
      assign row[j] = 24'(selected) << j;
    end else if (j == 0) begin : g_signed_first
      assign row[j] = {1'b1, 6'd0, ~selected[15], selected};
    end else begin : g_signed
      assign row[j] = 24'({~selected[15], selected[14:0]}) << j;
    end
  end

  // Add the rows in a carry-save tree, four full-adder levels deep
  assign {carry0, sum0} = compress(row[0], row[1], row[2]);
  assign {carry1, sum1} = compress(row[3], row[4], row[5]);
  assign {carry2, sum2} = compress(sum0, carry0, sum1);
  assign {carry3, sum3} = compress(carry1, row[6], row[7]);
  assign {carry4, sum4} = compress(sum2, carry2, sum3);
  assign {carry_row, sum_row} = compress(sum4, carry4, carry3);

endmodule

// Table word scaled by a layer constant

module rb_scale #(
  parameter bit SIGNED_WORD = 1'b0
) (
  input  logic [15:0] word,
  input  logic [7:0]  scale,
  output logic [23:0] product
);

  logic [23:0] word_wide;
  logic [23:0] row [8];
  logic [23:0] sum0;
  logic [23:0] sum1;
  logic [23:0] sum2;
  logic [23:0] sum3;
  logic [23:0] sum4;
  logic [23:0] sum5;
  logic [23:0] carry0;
  logic [23:0] carry1;
  logic [23:0] carry2;
  logic [23:0] carry3;
  logic [23:0] carry4;
  logic [23:0] carry5;

  // Reduce three rows to a sum row and a carry row
  function automatic logic [47:0] compress(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    logic [23:0] sum_row;
    logic [22:0] majority;
    sum_row = x ^ y ^ z;
    majority = (x[22:0] & y[22:0]) | (x[22:0] & z[22:0]) | (y[22:0] & z[22:0]);
    return {majority, 1'b0, sum_row};
  endfunction

  // Form the partial products, the word sign-extended when signed
  assign word_wide = {{8{SIGNED_WORD & word[15]}}, word};

  for (genvar j = 0; j < 8; j++) begin : g_row
    assign row[j] = scale[j] ? (word_wide << j) : 24'd0;
  end

  // Add the rows in a carry-save tree
  // The tree keeps the multiplier at four full-adder levels ahead of one carry-propagate adder; the array
  // multiplier of generic synthesis misses the product stage at the slow corner.
  assign {carry0, sum0} = compress(row[0], row[1], row[2]);
  assign {carry1, sum1} = compress(row[3], row[4], row[5]);
  assign {carry2, sum2} = compress(sum0, carry0, sum1);
  assign {carry3, sum3} = compress(carry1, row[6], row[7]);
  assign {carry4, sum4} = compress(sum2, carry2, sum3);
  assign {carry5, sum5} = compress(sum4, carry4, carry3);

  // Add the last two rows
  assign product = sum5 + carry5;

endmodule

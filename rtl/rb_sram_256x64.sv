// Single-port SRAM, 256 words of 64 bits

module rb_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_enable;
  logic read_enable;

  // Keep the macro disabled in test mode so that scan shift never writes it
  assign memory_enable = enable & ~test_mode;
  assign read_enable = ~write;

  // Macro with full bit mask and BIST inactive
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

endmodule

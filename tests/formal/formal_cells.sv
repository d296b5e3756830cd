// Proof models of the kit cells

// Clock gate with its enable latch open while the clock is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Table SRAM reduced to its output register.
// The array is left out: the proof script drives shared_read of both designs from one free value, and asserts
// that both designs give every macro the same accesses. A read with A_REN and A_WEN both high passes the written
// bits through, as the kit's behavioural model does.
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic [15:0] shared_read,
  output logic [44:0] probe
);

  logic [15:0] read_register;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        read_register <= (shared_read & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      read_register <= shared_read;
    end
  end

  assign A_DOUT = read_register;
  assign probe = {A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN & A_BM, A_BM, A_BIST_EN};

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM,
  input  logic [63:0] shared_read,
  output logic [140:0] probe
);

  logic [63:0] read_register;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        read_register <= (shared_read & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      read_register <= shared_read;
    end
  end

  assign A_DOUT = read_register;
  assign probe = {A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN & A_BM, A_BM, A_BIST_EN};

endmodule

// Table access bridge, clk side

module rb_table_bridge (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        scan_en,

  // Level handshake with the AXI4-Lite slave (aclk)
  input  logic        access_request,
  output logic        access_done,
  output logic [63:0] access_rdata,

  // Table port of the back units
  output logic        table_request,
  input  logic        table_done,
  input  logic [63:0] table_rdata
);

  logic busy;
  logic gated_clk;

  // Open the clock while a handshake is in progress
  assign busy = access_request | table_request | access_done;

  rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Present the request and return its completion.
  // A request that drops before table_done was cancelled by a reset, so table_request falls at once and
  // a table_done in the same cycle is ignored.
  always_ff @(posedge gated_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      table_request <= 1'b0;
      access_done <= 1'b0;
    end else if (!access_request) begin
      table_request <= 1'b0;
      access_done <= 1'b0;
    end else if (table_request) begin
      if (table_done) begin
        table_request <= 1'b0;
        access_done <= 1'b1;
      end
    end else if (!access_done) begin
      table_request <= 1'b1;
    end
  end

  // Capture the read data
  always_ff @(posedge gated_clk) begin
    if (table_request && table_done) begin
      access_rdata <= table_rdata;
    end
  end

endmodule

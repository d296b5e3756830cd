// Geometry lookup

module rb_geometry #(
  parameter int LAYER = 0
) (
  input  logic         clk,
  input  logic         rst_clk_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // Geometry address
  input  logic         geometry_read,
  input  logic [7:0]   geometry_address,

  // Road window
  input  logic         road_set,
  input  logic [11:0]  road_phi_low,
  input  logic [11:0]  road_phi_high,
  input  logic [11:0]  road_z_low,
  input  logic [11:0]  road_z_high,
  output logic [127:0] road_mask,

  // Table access
  input  logic         table_request,
  input  logic [3:0]   table_target,
  input  logic         table_write,
  input  logic [7:0]   table_index,
  input  logic [63:0]  table_wdata,
  input  logic         chain_done_in,
  input  logic [63:0]  chain_rdata_in,
  output logic         chain_done_out,
  output logic [63:0]  chain_rdata_out
);

  localparam logic [3:0] TARGET = 4'(2 + LAYER);

  logic               geometry_clk;
  logic               geometry_enable;
  logic               ram_clk;
  logic               ram_gate_enable;

  logic               table_access;
  logic               ram_enable;
  logic               ram_write;
  logic [7:0]         ram_address;
  logic [63:0]        ram_wdata;
  logic [63:0]        ram_read_data;

  logic               ram_sampled;
  logic               access_loaded;
  logic               access_sampled;
  logic               access_done;
  logic [63:0]        word;

  logic [3:0]         column_base;
  logic [2:0]         row_base;
  logic [11:0]        phi_edge_low;
  logic [11:0]        phi_edge_high;
  logic [11:0]        z_edge_low;
  logic [11:0]        z_edge_high;

  logic [12:0]        column_low_difference;
  logic               column_low_inside;
  logic [11:0]        column_low_gap;
  logic signed [5:0]  column_low_wide;
  logic [3:0]         column_low;
  logic [12:0]        column_high_difference;
  logic               column_high_inside;
  logic [11:0]        column_high_gap;
  logic [4:0]         column_high_wide;
  logic [3:0]         column_high;
  logic [12:0]        row_low_difference;
  logic               row_low_inside;
  logic [11:0]        row_low_gap;
  logic signed [4:0]  row_low_wide;
  logic [2:0]         row_low;
  logic [12:0]        row_high_difference;
  logic               row_high_inside;
  logic [11:0]        row_high_gap;
  logic [3:0]         row_high_wide;
  logic [2:0]         row_high;
  logic [15:0]        column_hit;
  logic [7:0]         row_hit;
  logic               unused_fraction_bits;

  // Add two edges through a parallel-prefix carry network, the carry out on top
  // A group propagate term is formed only where a later level reads it.
  function automatic logic [12:0] add_fast(input logic [11:0] a, input logic [11:0] b, input logic carry_in);
    logic [11:0] generate_bits;
    logic [11:0] propagate_bits;
    logic [11:0] group_generate;
    logic [11:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 12; span = span * 2) begin
      for (int i = 11; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        if (i >= 2 * span) begin
          group_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end
      end
    end
    return {group_generate[11], propagate_bits ^ {group_generate[10:0], carry_in}};
  endfunction

  // Take a table access only in a cycle without a seed read
  assign table_access = rst_clk_n
                      & table_request
                      & (table_target == TARGET)
                      & ~geometry_read
                      & ~access_loaded
                      & ~access_sampled
                      & ~access_done;

  // Gate the SRAM clock
  // The gate also opens while rst_clk_n is low, so that the synchronous reset of the enable register takes effect.
  assign ram_gate_enable = ram_enable | geometry_read | table_access | ~rst_clk_n;

  rb_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // Drive the SRAM
  always_ff @(posedge ram_clk) begin
    if (!rst_clk_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= geometry_read | table_access;
      ram_write <= table_access & table_write;
    end
  end

  always_ff @(posedge ram_clk) begin
    ram_address <= geometry_read ? geometry_address : table_index;
    ram_wdata <= table_wdata;
  end

  rb_sram_256x64 u_ram (
    .clk        (ram_clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_wdata),
    .read_data  (ram_read_data)
  );

  // Gate the lookup clock
  assign geometry_enable = ram_enable
                         | ram_sampled
                         | table_access
                         | access_loaded
                         | access_sampled
                         | access_done;

  rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (geometry_enable),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  // Track SRAM reads and the table access
  always_ff @(posedge geometry_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ram_sampled <= 1'b0;
      access_loaded <= 1'b0;
      access_sampled <= 1'b0;
      access_done <= 1'b0;
    end else begin
      ram_sampled <= ram_enable;
      access_loaded <= table_access;
      access_sampled <= access_loaded;
      access_done <= access_sampled;
    end
  end

  // Capture the geometry word
  always_ff @(posedge geometry_clk) begin
    word <= ram_read_data;
  end

  // Return the access
  assign chain_done_out = chain_done_in | access_done;
  assign chain_rdata_out = chain_rdata_in | (word & {64{access_done}});

  // Split the geometry word
  assign column_base = word[3:0];
  assign row_base = word[6:4];
  assign phi_edge_low = word[19:8];
  assign phi_edge_high = word[31:20];
  assign z_edge_low = word[43:32];
  assign z_edge_high = word[55:44];

  // Find the lowest column
  // One subtraction per edge gives both the inside test, from its carry, and the gap beyond the edge.
  assign column_low_difference = add_fast(phi_edge_low, ~road_phi_low, 1'b0);
  assign column_low_inside = ~column_low_difference[12];
  assign column_low_gap = column_low_difference[11:0];
  assign column_low_wide = $signed({2'b00, column_base}) - 6'sd1 - $signed({2'b00, column_low_gap[11:8]});
  assign column_low = column_low_inside ? column_base : (column_low_wide[5] ? 4'd0 : column_low_wide[3:0]);

  // Find the highest column
  assign column_high_difference = add_fast(road_phi_high, ~phi_edge_high, 1'b1);
  assign column_high_inside = ~column_high_difference[12];
  assign column_high_gap = column_high_difference[11:0];
  assign column_high_wide = {1'b0, column_base} + 5'd1 + {1'b0, column_high_gap[11:8]};
  assign column_high = column_high_inside ? column_base : (column_high_wide[4] ? 4'd15 : column_high_wide[3:0]);

  // Find the lowest row
  assign row_low_difference = add_fast(z_edge_low, ~road_z_low, 1'b0);
  assign row_low_inside = ~row_low_difference[12];
  assign row_low_gap = row_low_difference[11:0];
  assign row_low_wide = $signed({2'b00, row_base}) - 5'sd1 - $signed({2'b00, row_low_gap[11:9]});
  assign row_low = row_low_inside ? row_base : (row_low_wide[4] ? 3'd0 : row_low_wide[2:0]);

  // Find the highest row
  assign row_high_difference = add_fast(road_z_high, ~z_edge_high, 1'b1);
  assign row_high_inside = ~row_high_difference[12];
  assign row_high_gap = row_high_difference[11:0];
  assign row_high_wide = {1'b0, row_base} + 4'd1 + {1'b0, row_high_gap[11:9]};
  assign row_high = row_high_inside ? row_base : (row_high_wide[3] ? 3'd7 : row_high_wide[2:0]);

  // Leave the bits below the module pitch and the spare sign bits
  assign unused_fraction_bits = ^{column_low_gap[7:0],
                                  column_high_gap[7:0],
                                  row_low_gap[8:0],
                                  row_high_gap[8:0],
                                  column_low_wide[4],
                                  row_low_wide[3]};

  // Set the modules of the range
  assign column_hit = ({16{1'b1}} << column_low) & ({16{1'b1}} >> (4'd15 - column_high));
  assign row_hit = ({8{1'b1}} << row_low) & ({8{1'b1}} >> (3'd7 - row_high));

  for (genvar r = 0; r < 8; r++) begin : g_mask_row
    assign road_mask[16*r +: 16] = column_hit & {16{row_hit[r] & road_set}};
  end

endmodule

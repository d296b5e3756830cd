// Road lane

module rb_lane (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        scan_en,

  // Layer constants
  input  logic        event_close,
  input  logic        aclk_in_reset,
  input  logic [7:0]  cfg_phi_scale,
  input  logic [7:0]  cfg_z_scale,
  input  logic [7:0]  cfg_z_half,

  // Slot broadcast
  input  logic        slot_valid,
  input  logic        slot_kept,
  input  logic        slot_first,
  input  logic        slot_final,
  input  logic [13:0] slot_phi,
  input  logic [15:0] slot_bend,
  input  logic [15:0] slot_cot,

  // Geometry address
  output logic        geometry_read,
  output logic [7:0]  geometry_address,

  // Road window
  output logic        road_valid,
  output logic        road_first,
  output logic        road_final,
  output logic        road_set,
  output logic [11:0] road_phi_low,
  output logic [11:0] road_phi_high,
  output logic [11:0] road_z_low,
  output logic [11:0] road_z_high
);

  logic               lane_clk;
  logic               lane_enable;

  logic [7:0]         phi_scale;
  logic [7:0]         z_scale;
  logic [7:0]         z_half;

  logic               in_valid;
  logic               in_kept;
  logic               in_first;
  logic               in_final;
  logic [13:0]        in_phi;
  logic [15:0]        in_bend;
  logic [15:0]        in_cot;

  logic [23:0]        bend_sum;
  logic [23:0]        bend_carry;
  logic [23:0]        cot_sum;
  logic [23:0]        cot_carry;
  logic               bend_low_carry;
  logic               cot_low_carry;
  logic               cot_middle_carry;
  logic [7:0]         cot_high [2];
  logic [3:0]         z_bin_choice [2];
  logic [3:0]         phi_bin;
  logic [3:0]         z_bin;

  logic               rows_valid;
  logic               rows_kept;
  logic               rows_first;
  logic               rows_final;
  logic [13:0]        rows_phi;
  logic [15:0]        rows_bend_sum;
  logic [15:0]        rows_bend_carry;
  logic               rows_bend_low_carry;
  logic [15:0]        rows_cot_sum;
  logic [15:0]        rows_cot_carry;
  logic               rows_cot_low_carry;

  logic [15:0]        half_width;
  logic [15:0]        cot_scaled;
  logic [8:0]         z_half_complement;
  logic [17:0]        z_offset_low;
  logic [17:0]        z_offset_high;
  logic [17:0]        z_center_base;
  logic signed [17:0] z_low;
  logic signed [17:0] z_high;

  logic               product_valid;
  logic               product_kept;
  logic               product_first;
  logic               product_final;
  logic [13:0]        product_phi;
  logic [15:0]        product_half_width;
  logic               product_z_empty;
  logic [11:0]        product_z_low;
  logic [11:0]        product_z_high;

  logic [17:0]        phi_center;
  logic signed [17:0] phi_low;
  logic signed [17:0] phi_high;
  logic               road_empty;

  logic               window_valid;
  logic               window_first;
  logic               window_final;
  logic               window_set;
  logic [11:0]        window_phi_low;
  logic [11:0]        window_phi_high;
  logic [11:0]        window_z_low;
  logic [11:0]        window_z_high;

  // Find the carry out of a byte sum through a tree of group generate and propagate terms
  // A group that reaches bit 0 has no carry to propagate, so its propagate term is not formed.
  function automatic logic carry_out(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] group_generate;
    logic [7:0] group_propagate;
    group_generate = a & b;
    group_propagate = a ^ b;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 2 * span - 1; i < 8; i = i + 2 * span) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        if (i >= 2 * span) begin
          group_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end
      end
    end
    return group_generate[7];
  endfunction

  // Add two bytes and a carry through a parallel-prefix carry network
  // A group that reaches bit 0 has no carry to propagate, so its propagate term is not formed.
  function automatic logic [7:0] add_byte(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
    logic [6:0] generate_bits;
    logic [7:0] propagate_bits;
    logic [6:0] group_generate;
    logic [6:0] group_propagate;
    generate_bits = a[6:0] & b[6:0];
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits[6:0];
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 7; span = span * 2) begin
      for (int i = 6; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        if (i >= 2 * span) begin
          group_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end
      end
    end
    return propagate_bits ^ {group_generate, carry_in};
  endfunction

  // Saturate the top product bits to a z bin
  // The centre lies in the sector when the product is within 2^19 of zero, and then bits 19 to 16 with bit 19
  // inverted give its bin.
  function automatic logic [3:0] z_bin_of(input logic [7:0] high_bits);
    logic below;
    logic above;
    below = high_bits[7] & (high_bits[6:3] != 4'b1111);
    above = ~high_bits[7] & (high_bits[6:3] != 4'b0000);
    if (below) begin
      return 4'd0;
    end else if (above) begin
      return 4'd15;
    end
    return {~high_bits[3], high_bits[2:0]};
  endfunction

  // Gate the lane clock
  assign lane_enable = slot_valid | in_valid | rows_valid | product_valid | window_valid | event_close;

  rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Copy the layer constants at the close edge
  // The next close is at least 20 cycles later, on the edge that registers the z window of slot 15 at the
  // earliest, so z_half holds for the whole event.
  always_ff @(posedge lane_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      phi_scale <= 8'd0;
      z_scale <= 8'd0;
      z_half <= 8'd0;
    end else if (event_close && !aclk_in_reset) begin
      phi_scale <= cfg_phi_scale;
      z_scale <= cfg_z_scale;
      z_half <= cfg_z_half;
    end
  end

  // Register the broadcast slot
  always_ff @(posedge lane_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= slot_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    in_kept <= slot_kept;
    in_first <= slot_first;
    in_final <= slot_final;
    in_phi <= slot_phi;
    in_bend <= slot_bend;
    in_cot <= slot_cot;
  end

  // Scale the table words by the layer constants, in carry-save form
  rb_scale #(
    .SIGNED_WORD (1'b0)
  ) u_bend_scale (
    .word      (in_bend),
    .scale     (phi_scale),
    .sum_row   (bend_sum),
    .carry_row (bend_carry)
  );

  rb_scale #(
    .SIGNED_WORD (1'b1)
  ) u_cot_scale (
    .word      (in_cot),
    .scale     (z_scale),
    .sum_row   (cot_sum),
    .carry_row (cot_carry)
  );

  // Find the carries into the kept product bits
  assign bend_low_carry = carry_out(bend_sum[7:0], bend_carry[7:0]);
  assign cot_low_carry = carry_out(cot_sum[7:0], cot_carry[7:0]);

  // Address the geometry bin of the road centre
  // The z bin needs product bits 23 to 16. They are added for both values of the carry out of bits 15 to 0, and
  // that carry picks one bin at the end, so the long low carry and the bin logic run side by side.
  assign phi_bin = in_phi[13] ? 4'd0 : (in_phi[12] ? 4'd15 : in_phi[11:8]);
  assign cot_middle_carry = carry_out(cot_sum[15:8], cot_carry[15:8])
                          | ((&(cot_sum[15:8] ^ cot_carry[15:8])) & cot_low_carry);

  for (genvar k = 0; k < 2; k++) begin : g_z_bin
    assign cot_high[k] = add_byte(cot_sum[23:16], cot_carry[23:16], 1'(k));
    assign z_bin_choice[k] = z_bin_of(cot_high[k]);
  end

  assign z_bin = cot_middle_carry ? z_bin_choice[1] : z_bin_choice[0];

  assign geometry_read = in_valid & in_kept;
  assign geometry_address = {z_bin, phi_bin};

  // Register the product rows
  always_ff @(posedge lane_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    rows_kept <= in_kept;
    rows_first <= in_first;
    rows_final <= in_final;
    rows_phi <= in_phi;
    rows_bend_sum <= bend_sum[23:8];
    rows_bend_carry <= bend_carry[23:8];
    rows_bend_low_carry <= bend_low_carry;
    rows_cot_sum <= cot_sum[23:8];
    rows_cot_carry <= cot_carry[23:8];
    rows_cot_low_carry <= cot_low_carry;
  end

  // Truncate the products towards minus infinity
  assign half_width = rows_bend_sum + rows_bend_carry + 16'(rows_bend_low_carry);
  assign cot_scaled = rows_cot_sum + rows_cot_carry + 16'(rows_cot_low_carry);

  // Open the z window around the offset centre
  // The offsets 2048 - 8 * z_half and 2048 + 8 * z_half are event constants, so each edge takes one adder.
  assign z_half_complement = 9'd256 - {1'b0, z_half};
  assign z_offset_low = {6'd0, z_half_complement, 3'd0};
  assign z_offset_high = {6'd0, 1'b1, z_half, 3'd0};
  assign z_center_base = {{2{cot_scaled[15]}}, cot_scaled};
  assign z_low = $signed(z_center_base + z_offset_low);
  assign z_high = $signed(z_center_base + z_offset_high);

  // Register the products, the z window saturated
  always_ff @(posedge lane_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rows_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    product_kept <= rows_kept;
    product_first <= rows_first;
    product_final <= rows_final;
    product_phi <= rows_phi;
    product_half_width <= half_width;
    product_z_empty <= z_high[17] | (!z_low[17] && (z_low[16:12] != 5'd0));
    product_z_low <= z_low[17] ? 12'd0 : z_low[11:0];
    product_z_high <= (z_high[16:12] != 5'd0) ? 12'd4095 : z_high[11:0];
  end

  // Open the phi window around the road centre
  assign phi_center = {{4{product_phi[13]}}, product_phi};
  assign phi_low = $signed(phi_center - {2'b00, product_half_width});
  assign phi_high = $signed(phi_center + {2'b00, product_half_width});

  // Drop windows outside the sector
  assign road_empty = product_z_empty
                    | phi_high[17]
                    | (!phi_low[17] && (phi_low[16:12] != 5'd0));

  // Saturate the phi window edges on the edge that registers the geometry word
  always_ff @(posedge lane_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= product_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    window_first <= product_first;
    window_final <= product_final;
    window_set <= product_kept & ~road_empty;
    window_phi_low <= phi_low[17] ? 12'd0 : phi_low[11:0];
    window_phi_high <= (phi_high[16:12] != 5'd0) ? 12'd4095 : phi_high[11:0];
    window_z_low <= product_z_low;
    window_z_high <= product_z_high;
  end

  assign road_valid = window_valid;
  assign road_first = window_first;
  assign road_final = window_final;
  assign road_set = window_set;
  assign road_phi_low = window_phi_low;
  assign road_phi_high = window_phi_high;
  assign road_z_low = window_z_low;
  assign road_z_high = window_z_high;

endmodule

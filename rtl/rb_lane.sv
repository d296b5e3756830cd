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

  logic [23:0]        bend_product;
  logic [23:0]        cot_product;
  logic [15:0]        bend_scaled;
  logic signed [15:0] cot_scaled;
  logic [15:0]        unused_fraction_bits;
  logic signed [16:0] z_center;
  logic [3:0]         phi_bin;
  logic [3:0]         z_bin;
  logic               z_below;
  logic               z_above;

  logic               product_valid;
  logic               product_kept;
  logic               product_first;
  logic               product_final;
  logic [15:0]        product_half_width;
  logic signed [16:0] product_z_center;
  logic [13:0]        product_phi;

  logic signed [17:0] half_width;
  logic signed [17:0] phi_center;
  logic signed [17:0] phi_low;
  logic signed [17:0] phi_high;
  logic signed [17:0] z_center_wide;
  logic signed [17:0] z_width;
  logic signed [17:0] z_low;
  logic signed [17:0] z_high;
  logic               road_empty;

  logic [1:0]         window_valid;
  logic [1:0]         window_first;
  logic [1:0]         window_final;
  logic [1:0]         window_set;
  logic [11:0]        window_phi_low [2];
  logic [11:0]        window_phi_high [2];
  logic [11:0]        window_z_low [2];
  logic [11:0]        window_z_high [2];

  // Gate the lane clock
  assign lane_enable = slot_valid | in_valid | product_valid | (|window_valid) | event_close;

  rb_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Copy the layer constants at the close edge
  // The next close is at least 20 cycles later, on the edge that registers the window of slot 15 at the earliest, so
  // z_half holds for the whole event.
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

  // Scale the table words by the layer constants
  rb_scale #(
    .SIGNED_WORD (1'b0)
  ) u_bend_scale (
    .word    (in_bend),
    .scale   (phi_scale),
    .product (bend_product)
  );

  rb_scale #(
    .SIGNED_WORD (1'b1)
  ) u_cot_scale (
    .word    (in_cot),
    .scale   (z_scale),
    .product (cot_product)
  );

  // Truncate the products towards minus infinity
  assign bend_scaled = bend_product[23:8];
  assign cot_scaled = $signed(cot_product[23:8]);
  assign unused_fraction_bits = {bend_product[7:0], cot_product[7:0]};

  // Offset the z centre
  assign z_center = $signed({cot_scaled[15], cot_scaled}) + 17'sd2048;

  // Address the geometry bin of the road centre
  // The z bin is taken from the product, so that the offset adder stays off the address path. The centre lies in
  // the sector when the product is within 2^19 of zero, and then bits 19 to 16 with bit 19 inverted give its bin.
  assign phi_bin = in_phi[13] ? 4'd0 : (in_phi[12] ? 4'd15 : in_phi[11:8]);
  assign z_below = cot_product[23] & (cot_product[22:19] != 4'b1111);
  assign z_above = ~cot_product[23] & (cot_product[22:19] != 4'b0000);
  assign z_bin = z_below ? 4'd0 : (z_above ? 4'd15 : {~cot_product[19], cot_product[18:16]});

  assign geometry_read = in_valid & in_kept;
  assign geometry_address = {z_bin, phi_bin};

  // Register the products
  always_ff @(posedge lane_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    product_kept <= in_kept;
    product_first <= in_first;
    product_final <= in_final;
    product_half_width <= bend_scaled;
    product_z_center <= z_center;
    product_phi <= in_phi;
  end

  // Open the window around the road centre
  assign half_width = $signed({2'b00, product_half_width});
  assign phi_center = $signed({{4{product_phi[13]}}, product_phi});
  assign phi_low = phi_center - half_width;
  assign phi_high = phi_center + half_width;
  assign z_center_wide = $signed({product_z_center[16], product_z_center});
  assign z_width = $signed({7'd0, z_half, 3'd0});
  assign z_low = z_center_wide - z_width;
  assign z_high = z_center_wide + z_width;

  // Drop windows outside the sector
  assign road_empty = phi_high[17]
                    | (!phi_low[17] && (phi_low[16:12] != 5'd0))
                    | z_high[17]
                    | (!z_low[17] && (z_low[16:12] != 5'd0));

  // Saturate the window edges and hold them until the geometry word is read
  always_ff @(posedge lane_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      window_valid <= 2'd0;
    end else begin
      window_valid <= {window_valid[0], product_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    window_first <= {window_first[0], product_first};
    window_final <= {window_final[0], product_final};
    window_set <= {window_set[0], product_kept & ~road_empty};
    window_phi_low[0] <= phi_low[17] ? 12'd0 : phi_low[11:0];
    window_phi_high[0] <= (phi_high[16:12] != 5'd0) ? 12'd4095 : phi_high[11:0];
    window_z_low[0] <= z_low[17] ? 12'd0 : z_low[11:0];
    window_z_high[0] <= (z_high[16:12] != 5'd0) ? 12'd4095 : z_high[11:0];
    window_phi_low[1] <= window_phi_low[0];
    window_phi_high[1] <= window_phi_high[0];
    window_z_low[1] <= window_z_low[0];
    window_z_high[1] <= window_z_high[0];
  end

  assign road_valid = window_valid[1];
  assign road_first = window_first[1];
  assign road_final = window_final[1];
  assign road_set = window_set[1];
  assign road_phi_low = window_phi_low[1];
  assign road_phi_high = window_phi_high[1];
  assign road_z_low = window_z_low[1];
  assign road_z_high = window_z_high[1];

endmodule

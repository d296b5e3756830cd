// Behavioural forms of the kit's cell primitives

// The notifier input v and the xcr input only produce unknowns on timing violations, which a zero-delay run
// never raises, so they are left unread.

module ihp_dff_r_model (output logic q, input v, clk, d, r, xcr);
  always_ff @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else q <= d;
endmodule

module ihp_dff_s_model (output logic q, input v, clk, d, s, xcr);
  always_ff @(posedge clk or posedge s)
    if (s) q <= 1'b1;
    else q <= d;
endmodule

module ihp_dff_model (output logic q, input v, clk, d, xcr);
  always_ff @(posedge clk)
    q <= d;
endmodule

// Set wins over reset, as in the kit's table
module ihp_dff_sr_1_model (output logic q, input v, clk, d, s, r, xcr);
  always_ff @(posedge clk or posedge s or posedge r)
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else q <= d;
endmodule

// Reset wins over set, as in the kit's table
module ihp_dff_sr_0_model (output logic q, input v, clk, d, s, r, xcr);
  always_ff @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule

module ihp_latch_model (output logic q, input v, clk, d);
  always_latch
    if (clk) q = d;
endmodule

module ihp_latch_r_model (output logic q, input v, clk, d, r);
  always_latch
    if (r) q = 1'b0;
    else if (clk) q = d;
endmodule

module ihp_latch_s_model (output logic q, input v, clk, d, s);
  always_latch
    if (s) q = 1'b1;
    else if (clk) q = d;
endmodule

module ihp_mux2_model (output logic z, input a, b, s);
  assign z = s ? b : a;
endmodule

module ihp_mux4_model (output logic z, input a, b, c, d, s0, s1);
  assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule

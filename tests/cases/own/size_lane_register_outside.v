// ===========================================================================
// size_lane_register_outside.v : a window register named outside every lane
// ===========================================================================

module dbr (core_clk, core_rst_n, d, q);
  input  core_clk;
  input  core_rst_n;
  input  d;
  output q;

  wire next;

  sg13g2_inv_1 _1_ (
    .A(d),
    .Y(next)
  );

  (* src = "rtl/dbr_window.v:120.3-130.6" *)
  sg13g2_dfrbpq_1 window_mode_reg (
    .CLK(core_clk),
    .D(next),
    .Q(q),
    .RESET_B(core_rst_n)
  );
endmodule

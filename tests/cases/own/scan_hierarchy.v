// ===========================================================================
// scan_hierarchy.v : scan chains partly inside a submodule
// ===========================================================================

module dbr (ant_i, ant_q, ant_valid, epoch, beam_i, beam_q, beam_valid, core_clk, core_rst_n,
            cfg_clk, cfg_rst_n, cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata,
            scan_en, scan_mode, scan_in, scan_out, bist_en, bist_wen, bist_ren, bist_bank,
            bist_addr, bist_din, bist_bm, bist_dout);
  input  [31:0] ant_i;
  input  [31:0] ant_q;
  input  [3:0]  ant_valid;
  input         epoch;
  output [15:0] beam_i;
  output [15:0] beam_q;
  output        beam_valid;
  input         core_clk;
  input         core_rst_n;
  input         cfg_clk;
  input         cfg_rst_n;
  input         cfg_req;
  input         cfg_write;
  input  [7:0]  cfg_addr;
  input  [31:0] cfg_wdata;
  output        cfg_ack;
  output [31:0] cfg_rdata;
  input         scan_en;
  input         scan_mode;
  input  [9:0]  scan_in;
  output [9:0]  scan_out;
  input         bist_en;
  input         bist_wen;
  input         bist_ren;
  input  [2:0]  bist_bank;
  input  [8:0]  bist_addr;
  input  [15:0] bist_din;
  input  [15:0] bist_bm;
  output [15:0] bist_dout;

  wire root, lane_clk, lane_leaf, shift;
  wire c0_0, c0_1, c0_2;
  wire c1_0, c1_0n, c1_1;
  wire c2_0, c2_2, c2_3, c2_in;
  wire c3_0;
  wire c4_0, c4_1;
  wire c5_0, c5_1, c5_2;
  wire c6_0, c6_1;
  wire c7_0, c7_1;
  wire c8_0, c8_l, c8_1, c8_2, high_8;
  wire c9_0, c9_1, c9_2;

  // Clocks and scan enable
  sg13g2_buf_4   root_buffer  (.A(core_clk), .X(root));
  sg13g2_slgcp_1 lane_gate    (.CLK(root), .GATE(epoch), .SCE(scan_mode), .GCLK(lane_clk));
  sg13g2_buf_2   lane_buffer  (.A(lane_clk), .X(lane_leaf));
  sg13g2_buf_4   shift_buffer (.A(scan_en), .X(shift));

  // Chain 0, behind the lane gate
  sg13g2_sdfrbpq_1 f0_0 (.CLK(lane_leaf), .D(ant_i[0]), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(shift), .Q(c0_0));
  sg13g2_sdfrbpq_1 f0_1 (.CLK(lane_leaf), .D(ant_i[1]), .RESET_B(core_rst_n), .SCD(c0_0), .SCE(shift), .Q(c0_1));
  sg13g2_sdfrbpq_1 f0_2 (.CLK(lane_clk), .D(ant_i[2]), .RESET_B(core_rst_n), .SCD(c0_1), .SCE(shift), .Q(c0_2));
  sg13g2_buf_1     o0   (.A(c0_2), .X(scan_out[0]));

  // Chain 1, linked once through an inverted output
  sg13g2_sdfrbp_1  f1_0 (.CLK(lane_leaf), .D(ant_i[3]), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(shift), .Q(c1_0), .Q_N(c1_0n));
  sg13g2_sdfrbpq_1 f1_1 (.CLK(lane_leaf), .D(ant_i[4]), .RESET_B(core_rst_n), .SCD(c1_0n), .SCE(shift), .Q(c1_1));
  sg13g2_buf_1     o1   (.A(c1_1), .X(scan_out[1]));

  // Chain 2, buffered scan input, two flops in a submodule
  sg13g2_buf_1     i2   (.A(scan_in[2]), .X(c2_in));
  sg13g2_sdfrbpq_1 f2_0 (.CLK(root), .D(ant_i[5]), .RESET_B(core_rst_n), .SCD(c2_in), .SCE(shift), .Q(c2_0));
  scan_pair        u_pair (.clk(root), .d(ant_i[7:6]), .rst_n(core_rst_n), .scan_in(c2_0), .scan_en(shift), .q(c2_2));
  sg13g2_sdfrbpq_1 f2_3 (.CLK(root), .D(ant_i[8]), .RESET_B(core_rst_n), .SCD(c2_2), .SCE(shift), .Q(c2_3));
  sg13g2_buf_1     o2   (.A(c2_3), .X(scan_out[2]));

  // Chain 3, one flop
  sg13g2_sdfrbpq_1 f3_0 (.CLK(core_clk), .D(ant_i[9]), .RESET_B(core_rst_n), .SCD(scan_in[3]), .SCE(shift), .Q(c3_0));
  sg13g2_buf_1     o3   (.A(c3_0), .X(scan_out[3]));

  // Chain 4, inverted at the scan output
  sg13g2_sdfrbpq_1 f4_0 (.CLK(root), .D(ant_i[10]), .RESET_B(core_rst_n), .SCD(scan_in[4]), .SCE(shift), .Q(c4_0));
  sg13g2_sdfrbpq_1 f4_1 (.CLK(root), .D(ant_i[11]), .RESET_B(core_rst_n), .SCD(c4_0), .SCE(shift), .Q(c4_1));
  sg13g2_inv_1     o4   (.A(c4_1), .Y(scan_out[4]));

  // Chain 5
  sg13g2_sdfrbpq_1 f5_0 (.CLK(root), .D(ant_i[12]), .RESET_B(core_rst_n), .SCD(scan_in[5]), .SCE(shift), .Q(c5_0));
  sg13g2_sdfrbpq_1 f5_1 (.CLK(root), .D(ant_i[13]), .RESET_B(core_rst_n), .SCD(c5_0), .SCE(shift), .Q(c5_1));
  sg13g2_sdfrbpq_1 f5_2 (.CLK(root), .D(ant_i[14]), .RESET_B(core_rst_n), .SCD(c5_1), .SCE(shift), .Q(c5_2));
  sg13g2_buf_1     o5   (.A(c5_2), .X(scan_out[5]));

  // Chain 6
  sg13g2_sdfrbpq_1 f6_0 (.CLK(root), .D(ant_i[15]), .RESET_B(core_rst_n), .SCD(scan_in[6]), .SCE(shift), .Q(c6_0));
  sg13g2_sdfrbpq_1 f6_1 (.CLK(root), .D(ant_i[16]), .RESET_B(core_rst_n), .SCD(c6_0), .SCE(shift), .Q(c6_1));
  sg13g2_buf_1     o6   (.A(c6_1), .X(scan_out[6]));

  // Chain 7, behind the lane gate
  sg13g2_sdfrbpq_1 f7_0 (.CLK(lane_leaf), .D(ant_i[17]), .RESET_B(core_rst_n), .SCD(scan_in[7]), .SCE(shift), .Q(c7_0));
  sg13g2_sdfrbpq_1 f7_1 (.CLK(lane_leaf), .D(ant_i[18]), .RESET_B(core_rst_n), .SCD(c7_0), .SCE(shift), .Q(c7_1));
  sg13g2_buf_1     o7   (.A(c7_1), .X(scan_out[7]));

  // Chain 8, from the root through a lockup latch to behind the gate
  sg13g2_sdfrbpq_1 f8_0 (.CLK(core_clk), .D(ant_i[19]), .RESET_B(core_rst_n), .SCD(scan_in[8]), .SCE(shift), .Q(c8_0));
  sg13g2_tiehi     t8   (.L_HI(high_8));
  sg13g2_dllrq_1   l8   (.D(c8_0), .GATE_N(core_clk), .RESET_B(high_8), .Q(c8_l));
  sg13g2_sdfrbpq_1 f8_1 (.CLK(lane_clk), .D(ant_i[20]), .RESET_B(core_rst_n), .SCD(c8_l), .SCE(shift), .Q(c8_1));
  sg13g2_sdfrbpq_1 f8_2 (.CLK(lane_leaf), .D(ant_i[21]), .RESET_B(core_rst_n), .SCD(c8_1), .SCE(shift), .Q(c8_2));
  sg13g2_buf_1     o8   (.A(c8_2), .X(scan_out[8]));

  // Chain 9, configuration clock
  sg13g2_sdfrbpq_1 f9_0 (.CLK(cfg_clk), .D(cfg_wdata[0]), .RESET_B(cfg_rst_n), .SCD(scan_in[9]), .SCE(shift), .Q(c9_0));
  sg13g2_sdfrbpq_1 f9_1 (.CLK(cfg_clk), .D(cfg_wdata[1]), .RESET_B(cfg_rst_n), .SCD(c9_0), .SCE(shift), .Q(c9_1));
  sg13g2_sdfrbpq_1 f9_2 (.CLK(cfg_clk), .D(cfg_wdata[2]), .RESET_B(cfg_rst_n), .SCD(c9_1), .SCE(shift), .Q(c9_2));
  sg13g2_buf_1     o9   (.A(c9_2), .X(scan_out[9]));
endmodule

module scan_pair (clk, d, rst_n, scan_in, scan_en, q);
  input        clk;
  input  [1:0] d;
  input        rst_n;
  input        scan_in;
  input        scan_en;
  output       q;

  wire middle;

  sg13g2_sdfrbpq_1 first  (.CLK(clk), .D(d[0]), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(middle));
  sg13g2_sdfrbpq_1 second (.CLK(clk), .D(d[1]), .RESET_B(rst_n), .SCD(middle), .SCE(scan_en), .Q(q));
endmodule

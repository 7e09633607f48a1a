// ==============================================================================
// views_ports.v : port list of dbr as the flow's netlist declares it
// ==============================================================================

module dbr (
    core_clk, core_rst_n, cfg_clk, cfg_rst_n, ant_i, ant_q, ant_valid,
    epoch, beam_i, beam_q, beam_valid, cfg_req, cfg_write, cfg_addr,
    cfg_wdata, cfg_ack, cfg_rdata, scan_mode, scan_en, scan_in, scan_out,
    bist_en, bist_wen, bist_ren, bist_bank, bist_addr, bist_din, bist_bm,
    bist_dout
);
    input         core_clk;
    input         core_rst_n;
    input         cfg_clk;
    input         cfg_rst_n;
    input [31:0]  ant_i;
    input [31:0]  ant_q;
    input [3:0]   ant_valid;
    input         epoch;
    output [15:0] beam_i;
    output [15:0] beam_q;
    output        beam_valid;
    input         cfg_req;
    input         cfg_write;
    input [7:0]   cfg_addr;
    input [31:0]  cfg_wdata;
    output        cfg_ack;
    output [31:0] cfg_rdata;
    input         scan_mode;
    input         scan_en;
    input [9:0]   scan_in;
    output [9:0]  scan_out;
    input         bist_en;
    input         bist_wen;
    input         bist_ren;
    input [2:0]   bist_bank;
    input [8:0]   bist_addr;
    input [15:0]  bist_din;
    input [15:0]  bist_bm;
    output [15:0] bist_dout;
endmodule

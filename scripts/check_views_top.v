// ==============================================================================
// check_views_top.v : chip-side wrapper of dbr for the views check
// ==============================================================================

module dbr_top (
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

    dbr u_dbr (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (cfg_rst_n),
        .ant_i      (ant_i),
        .ant_q      (ant_q),
        .ant_valid  (ant_valid),
        .epoch      (epoch),
        .beam_i     (beam_i),
        .beam_q     (beam_q),
        .beam_valid (beam_valid),
        .cfg_req    (cfg_req),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .bist_en    (bist_en),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_bank  (bist_bank),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_dout  (bist_dout)
    );
endmodule

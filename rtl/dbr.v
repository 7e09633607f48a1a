// ===========================================================================
// dbr.v : delay resampler and beam combiner top level
// ===========================================================================

module dbr #(
  parameter LANES = 4
) (
  // west edge
  input  wire [8*LANES-1:0] ant_i,
  input  wire [8*LANES-1:0] ant_q,
  input  wire [LANES-1:0]   ant_valid,
  input  wire               epoch,

  // east edge
  output wire [15:0]        beam_i,
  output wire [15:0]        beam_q,
  output wire               beam_valid,

  // north edge, clocks and resets
  input  wire               core_clk,
  input  wire               core_rst_n,
  input  wire               cfg_clk,
  input  wire               cfg_rst_n,

  // north edge, control port
  input  wire               cfg_req,
  input  wire               cfg_write,
  input  wire [7:0]         cfg_addr,
  input  wire [31:0]        cfg_wdata,
  output wire               cfg_ack,
  output wire [31:0]        cfg_rdata,

  // north edge, scan, with scan_en and scan_in wired up by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire               scan_en,
  input  wire               scan_mode,
  input  wire [9:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [9:0]         scan_out,

  // north edge, SRAM BIST
  input  wire               bist_en,
  input  wire               bist_wen,
  input  wire               bist_ren,
  input  wire [2:0]         bist_bank,
  input  wire [8:0]         bist_addr,
  input  wire [15:0]        bist_din,
  input  wire [15:0]        bist_bm,
  output wire [15:0]        bist_dout
);

  wire                core_rst_sync_n;
  wire                cfg_rst_sync_n;
  reg                 epoch_r;

  wire                access;
  wire                access_write;
  wire [7:0]          access_addr;
  wire [31:0]         access_wdata;
  wire                access_done;
  wire [31:0]         access_rdata;

  wire                strobe;
  wire                swap;
  wire [47:0]         count;
  wire                swap_arm;
  wire                swap_arm_epoch;
  wire                swap_disarm;
  wire [47:0]         swap_time;
  wire                swap_armed;
  wire                swap_epoch_armed;
  wire                late_arm;
  wire                epoch_cancel;
  wire                epoch_seen;

  wire [LANES-1:0]    shadow_we;
  wire [3:0]          shadow_addr;
  wire [31:0]         shadow_wdata;
  wire [3:0]          shadow_raddr;
  wire [32*LANES-1:0] shadow_rdata;

  wire [LANES-1:0]    lane_bist_en;
  wire                lane_bist_wen;
  wire                lane_bist_ren;
  wire [2:0]          lane_bist_bank;
  wire [8:0]          lane_bist_addr;
  wire [15:0]         lane_bist_din;
  wire [15:0]         lane_bist_bm;
  wire [16*LANES-1:0] lane_bist_rdata;

  wire [22*LANES-1:0] lane_out;
  wire [LANES-1:0]    lane_active;
  wire [LANES-1:0]    lane_valid_seen;
  wire [LANES-1:0]    lane_missing;
  wire [LANES-1:0]    lane_phase_err;
  wire [LANES-1:0]    lane_clamp;
  wire [LANES-1:0]    lane_reload;
  wire                beam_saturated;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  dbr_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  dbr_reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Control port and registers
  // ---------------------------------------------------------------------------

  dbr_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_sync_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  dbr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .access           (access),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .swap_arm         (swap_arm),
    .swap_arm_epoch   (swap_arm_epoch),
    .swap_disarm      (swap_disarm),
    .swap_time        (swap_time),
    .swap_armed       (swap_armed),
    .swap_epoch_armed (swap_epoch_armed),
    .count            (count),
    .late_arm         (late_arm),
    .epoch_cancel     (epoch_cancel),
    .swapped          (swap),
    .epoch_seen       (epoch_seen),
    .shadow_we        (shadow_we),
    .shadow_addr      (shadow_addr),
    .shadow_wdata     (shadow_wdata),
    .shadow_raddr     (shadow_raddr),
    .shadow_rdata     (shadow_rdata),
    .lane_active      (lane_active),
    .lane_missing     (lane_missing),
    .lane_phase_err   (lane_phase_err),
    .lane_clamp       (lane_clamp),
    .lane_reload      (lane_reload),
    .beam_saturated   (beam_saturated)
  );

  // ---------------------------------------------------------------------------
  // Timebase
  // ---------------------------------------------------------------------------

  // epoch register at the west edge
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      epoch_r <= 1'b0;
    end else begin
      epoch_r <= epoch;
    end
  end

  dbr_timebase #(
    .LANES (LANES)
  ) u_timebase (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .epoch_in         (epoch_r),
    .lane_active      (lane_active),
    .lane_valid_seen  (lane_valid_seen),
    .swap_arm         (swap_arm),
    .swap_arm_epoch   (swap_arm_epoch),
    .swap_disarm      (swap_disarm),
    .swap_time        (swap_time),
    .strobe           (strobe),
    .swap             (swap),
    .count            (count),
    .swap_armed       (swap_armed),
    .swap_epoch_armed (swap_epoch_armed),
    .late_arm         (late_arm),
    .epoch_cancel     (epoch_cancel),
    .epoch_seen       (epoch_seen)
  );

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------

  dbr_bist #(
    .LANES (LANES)
  ) u_bist (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .bist_en         (bist_en),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_bank       (bist_bank),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_bm         (bist_bm),
    .bist_dout       (bist_dout),
    .lane_bist_en    (lane_bist_en),
    .lane_bist_wen   (lane_bist_wen),
    .lane_bist_ren   (lane_bist_ren),
    .lane_bist_bank  (lane_bist_bank),
    .lane_bist_addr  (lane_bist_addr),
    .lane_bist_din   (lane_bist_din),
    .lane_bist_bm    (lane_bist_bm),
    .lane_bist_rdata (lane_bist_rdata)
  );

  // ---------------------------------------------------------------------------
  // Lanes, lane 0 in the north band
  // ---------------------------------------------------------------------------

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_lane
      dbr_lane #(
        .LANE (k)
      ) u_lane (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_mode    (scan_mode),
        .ant_i        (ant_i[8*k +: 8]),
        .ant_q        (ant_q[8*k +: 8]),
        .ant_valid    (ant_valid[k]),
        .strobe       (strobe),
        .swap         (swap),
        .shadow_we    (shadow_we[k]),
        .shadow_addr  (shadow_addr),
        .shadow_wdata (shadow_wdata),
        .shadow_raddr (shadow_raddr),
        .shadow_rdata (shadow_rdata[32*k +: 32]),
        .bist_en      (lane_bist_en[k]),
        .bist_wen     (lane_bist_wen),
        .bist_ren     (lane_bist_ren),
        .bist_bank    (lane_bist_bank),
        .bist_addr    (lane_bist_addr),
        .bist_din     (lane_bist_din),
        .bist_bm      (lane_bist_bm),
        .bist_rdata   (lane_bist_rdata[16*k +: 16]),
        .out_g        (lane_out[22*k +: 22]),
        .active       (lane_active[k]),
        .valid_seen   (lane_valid_seen[k]),
        .missing      (lane_missing[k]),
        .phase_err    (lane_phase_err[k]),
        .clamp        (lane_clamp[k]),
        .reload       (lane_reload[k])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Combiner
  // ---------------------------------------------------------------------------

  dbr_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .strobe         (strobe),
    .lane_out       (lane_out),
    .beam_i         (beam_i),
    .beam_q         (beam_q),
    .beam_valid     (beam_valid),
    .beam_saturated (beam_saturated)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // chains are stitched after synthesis
  assign scan_out = 10'd0;

endmodule

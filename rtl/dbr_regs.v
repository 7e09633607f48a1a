// ===========================================================================
// dbr_regs.v : core register file and lane shadow bus
// ===========================================================================

module dbr_regs #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,

  // access from the control port
  input  wire                access,
  input  wire                access_write,
  input  wire [7:0]          access_addr,
  input  wire [31:0]         access_wdata,
  output reg                 access_done,
  output reg  [31:0]         access_rdata,

  // swap control and status from the timebase
  output reg                 swap_arm,
  output reg                 swap_arm_epoch,
  output reg                 swap_disarm,
  output wire [47:0]         swap_time,
  input  wire                swap_armed,
  input  wire                swap_epoch_armed,
  input  wire [47:0]         count,
  input  wire                late_arm,
  input  wire                epoch_cancel,
  input  wire                swapped,
  input  wire                epoch_seen,

  // lane shadow bus and status
  output reg  [LANES-1:0]    shadow_we,
  output wire [3:0]          shadow_addr,
  output wire [31:0]         shadow_wdata,
  output wire [3:0]          shadow_raddr,
  input  wire [32*LANES-1:0] shadow_rdata,
  input  wire [LANES-1:0]    lane_active,
  input  wire [LANES-1:0]    lane_missing,
  input  wire [LANES-1:0]    lane_phase_err,
  input  wire [LANES-1:0]    lane_clamp,
  input  wire [LANES-1:0]    lane_reload,
  input  wire                beam_saturated
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam [31:0] ID_VALUE       = 32'h4442_5231;

  localparam [2:0]  ADDR_ID        = 3'h0;
  localparam [2:0]  ADDR_STATUS    = 3'h1;
  localparam [2:0]  ADDR_TIME_LO   = 3'h2;
  localparam [2:0]  ADDR_TIME_HI   = 3'h3;
  localparam [2:0]  ADDR_SWAP_CTRL = 3'h4;
  localparam [2:0]  ADDR_COUNT_LO  = 3'h5;
  localparam [2:0]  ADDR_COUNT_HI  = 3'h6;
  localparam [2:0]  ADDR_ACTIVE    = 3'h7;

  localparam [3:0]  LANE_BASE      = 4'h2;
  localparam [3:0]  LAST_OFFSET    = 4'hA;

  reg  [20:0]      status;
  reg  [31:0]      time_low;
  reg  [15:0]      time_high;
  reg  [15:0]      count_latch;
  reg  [2:0]       lane_read_stage;
  reg  [31:0]      global_rdata;
  reg  [31:0]      lane_rdata;
  wire             global_hit;
  wire             global_write;
  wire             global_read;
  wire [LANES-1:0] lane_hit;
  wire             lane_read;
  wire [20:0]      status_set;
  wire [20:0]      status_clear;
  wire [3:0]       active_bits;
  wire [3:0]       missing_bits;
  wire [3:0]       phase_err_bits;
  wire [3:0]       clamp_bits;
  wire [3:0]       reload_bits;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign global_hit   = (access_addr[7:3] == 5'd0);
  assign global_write = access & access_write & global_hit;
  assign global_read  = access & ~access_write & global_hit;

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_lane_hit
      assign lane_hit[k] = (access_addr[7:4] == LANE_BASE + k) && (access_addr[3:0] <= LAST_OFFSET);
    end
  endgenerate

  assign lane_read = access & ~access_write & (|lane_hit);

  // ---------------------------------------------------------------------------
  // Lane shadow bus
  // ---------------------------------------------------------------------------

  // address and data are the port's held words, stable until the next access
  assign shadow_addr  = access_addr[3:0];
  assign shadow_wdata = access_wdata;
  assign shadow_raddr = access_addr[3:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_we <= {LANES{1'b0}};
    end else begin
      shadow_we <= {LANES{access & access_write}} & lane_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Swap time and control
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low <= 32'd0;
    end else if (global_write && access_addr[2:0] == ADDR_TIME_LO) begin
      time_low <= access_wdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= 16'd0;
    end else if (global_write && access_addr[2:0] == ADDR_TIME_HI) begin
      time_high <= access_wdata[15:0];
    end
  end

  assign swap_time = {time_high, time_low};

  // disarm wins over epoch arm, epoch arm over arm
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_arm       <= 1'b0;
      swap_arm_epoch <= 1'b0;
      swap_disarm    <= 1'b0;
    end else begin
      swap_disarm    <= global_write && access_addr[2:0] == ADDR_SWAP_CTRL && access_wdata[2];
      swap_arm_epoch <= global_write && access_addr[2:0] == ADDR_SWAP_CTRL && access_wdata[2:1] == 2'b01;
      swap_arm       <= global_write && access_addr[2:0] == ADDR_SWAP_CTRL && access_wdata[2:0] == 3'b001;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane_bits
      if (k < LANES) begin : g_present
        assign active_bits[k]    = lane_active[k];
        assign missing_bits[k]   = lane_missing[k];
        assign phase_err_bits[k] = lane_phase_err[k];
        assign clamp_bits[k]     = lane_clamp[k];
        assign reload_bits[k]    = lane_reload[k];
      end else begin : g_absent
        assign active_bits[k]    = 1'b0;
        assign missing_bits[k]   = 1'b0;
        assign phase_err_bits[k] = 1'b0;
        assign clamp_bits[k]     = 1'b0;
        assign reload_bits[k]    = 1'b0;
      end
    end
  endgenerate

  assign status_set = {beam_saturated, epoch_seen, epoch_cancel, late_arm, swapped,
                       reload_bits, clamp_bits, phase_err_bits, missing_bits};

  assign status_clear = (global_write && access_addr[2:0] == ADDR_STATUS) ? access_wdata[20:0] : 21'd0;

  // an event in the cycle of a clearing write wins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 21'd0;
    end else if (|status_set || |status_clear) begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always @(*) begin
    case (access_addr[2:0])
      ADDR_ID:        global_rdata = ID_VALUE;
      ADDR_STATUS:    global_rdata = {11'd0, status};
      ADDR_TIME_LO:   global_rdata = time_low;
      ADDR_TIME_HI:   global_rdata = {16'd0, time_high};
      ADDR_SWAP_CTRL: global_rdata = {30'd0, swap_epoch_armed, swap_armed};
      ADDR_COUNT_LO:  global_rdata = count[31:0];
      ADDR_COUNT_HI:  global_rdata = {16'd0, count_latch};
      ADDR_ACTIVE:    global_rdata = {28'd0, active_bits};
    endcase
  end

  integer lane;

  always @(*) begin
    lane_rdata = 32'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane_hit[lane]) begin
        lane_rdata = shadow_rdata[32*lane +: 32];
      end
    end
  end

  // COUNT_LO latches the upper count bits of the same strobe
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_latch <= 16'd0;
    end else if (global_read && access_addr[2:0] == ADDR_COUNT_LO) begin
      count_latch <= count[47:32];
    end
  end

  // lane shadow read data settles two cycles after the address
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_read_stage <= 3'd0;
    end else begin
      lane_read_stage <= {lane_read_stage[1:0], lane_read};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= 32'd0;
    end else if (lane_read_stage[2]) begin
      access_rdata <= lane_rdata;
    end else if (access && !access_write && !lane_read) begin
      access_rdata <= global_hit ? global_rdata : 32'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= lane_read_stage[2] | (access & ~lane_read);
    end
  end

endmodule

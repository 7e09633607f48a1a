// ===========================================================================
// scan_shift_tb.v : pattern shift through every scan chain
// ===========================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

// ===========================================================================
// Settings
// ===========================================================================
localparam integer CHAINS       = 10;
localparam integer PATTERN_BITS = 64;
localparam integer MAX_LENGTH   = 8192;
localparam real    HALF_NS      = 20.0;

// ===========================================================================
// Ports and design
// ===========================================================================
reg          core_clk = 1'b0;
reg          cfg_clk  = 1'b0;
reg  [9:0]   scan_in  = 10'bx;
wire [9:0]   scan_out;
wire [15:0]  beam_i;
wire [15:0]  beam_q;
wire         beam_valid;
wire         cfg_ack;
wire [31:0]  cfg_rdata;
wire [15:0]  bist_dout;

dbr dut (
  .ant_i      (32'd0),
  .ant_q      (32'd0),
  .ant_valid  (4'd0),
  .epoch      (1'b0),
  .beam_i     (beam_i),
  .beam_q     (beam_q),
  .beam_valid (beam_valid),
  .core_clk   (core_clk),
  .core_rst_n (1'b1),
  .cfg_clk    (cfg_clk),
  .cfg_rst_n  (1'b1),
  .cfg_req    (1'b0),
  .cfg_write  (1'b0),
  .cfg_addr   (8'd0),
  .cfg_wdata  (32'd0),
  .cfg_ack    (cfg_ack),
  .cfg_rdata  (cfg_rdata),
  .scan_en    (1'b1),
  .scan_mode  (1'b1),
  .scan_in    (scan_in),
  .scan_out   (scan_out),
  .bist_en    (1'b0),
  .bist_wen   (1'b0),
  .bist_ren   (1'b0),
  .bist_bank  (3'd0),
  .bist_addr  (9'd0),
  .bist_din   (16'd0),
  .bist_bm    (16'd0),
  .bist_dout  (bist_dout)
);

// Both clocks at 40 ns and in phase, as in the shift mode
always #(HALF_NS) begin
  core_clk = ~core_clk;
  cfg_clk  = ~cfg_clk;
end

// ===========================================================================
// Chains and pattern
// ===========================================================================
reg  [31:0]  chain_info [0:CHAINS-1];
reg  [9:0]   pattern    [0:MAX_LENGTH+PATTERN_BITS];
reg  [9:0]   seen       [0:MAX_LENGTH+PATTERN_BITS];
reg  [8*256-1:0] chains_file;
reg  [8*256-1:0] sdf_file;
integer      length     [0:CHAINS-1];
reg          invert     [0:CHAINS-1];
integer      arrival    [0:CHAINS-1];
integer      wrong      [0:CHAINS-1];
integer      longest;
integer      seed;
integer      chain;
integer      step;
integer      errors;
integer      probes    = 0;
integer      delayed   = 0;
integer      undelayed = 0;

initial begin
  if (!$value$plusargs("chains=%s", chains_file)) begin
    $display("scan_shift error: no +chains file");
    $finish;
  end
  for (chain = 0; chain < CHAINS; chain = chain + 1)
    chain_info[chain] = 32'hFFFF_FFFF;
  $readmemh(chains_file, chain_info);

  // per-flop clock-to-output delay, so that a clock that reaches a flop a
  // few zero-delay gates later never races its scan input
  if (!$value$plusargs("sdf=%s", sdf_file)) begin
    $display("scan_shift error: no +sdf file");
    $finish;
  end
  $sdf_annotate(sdf_file, dut);

  longest = 0;
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    length[chain]  = chain_info[chain][15:0];
    invert[chain]  = chain_info[chain][16];
    arrival[chain] = -1;
    wrong[chain]   = 0;
    if (chain_info[chain] === 32'hFFFF_FFFF || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
      $display("scan_shift error: chain %0d has no valid length in %0s", chain, chains_file);
      $finish;
    end
    if (length[chain] > longest)
      longest = length[chain];
  end

  seed = 11;
  for (step = 0; step < longest + PATTERN_BITS; step = step + 1)
    pattern[step] = $random(seed);

  // shift
  for (step = 0; step < longest + PATTERN_BITS; step = step + 1) begin
    @(negedge core_clk);
    scan_in = pattern[step];
    @(posedge core_clk);
    #(HALF_NS / 2.0);
    seen[step + 1] = scan_out;
  end

  // compare
  errors = 0;
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    for (step = 1; step < length[chain] + PATTERN_BITS; step = step + 1) begin
      if (arrival[chain] < 0 && seen[step][chain] !== 1'bx)
        arrival[chain] = step;
      if (step >= length[chain] && seen[step][chain] !== (pattern[step - length[chain]][chain] ^ invert[chain]))
        wrong[chain] = wrong[chain] + 1;
    end
    if (arrival[chain] != length[chain] || wrong[chain] != 0)
      errors = errors + 1;
    $display("scan_shift chain %0d length %0d arrival %0d wrong %0d of %0d", chain, length[chain],
             arrival[chain], wrong[chain], PATTERN_BITS);
  end
  $display("scan_shift probes %0d delayed %0d undelayed %0d", probes, delayed, undelayed);
  $display("scan_shift done, %0d chains failed", errors);
  $finish;
end

endmodule

// ===========================================================================
// Clock-to-output probe, in every flip-flop model
// ===========================================================================
module scan_probe (
  input  clock,
  input  data
);

realtime edge_time = -1.0;

initial
  scan_shift_tb.probes = scan_shift_tb.probes + 1;

initial begin : watch_clock
  forever begin
    @(posedge clock);
    edge_time = $realtime;
  end
end

// first output change only
initial begin
  @(data);
  if ($realtime - edge_time > 0.05 && $realtime - edge_time < 0.15)
    scan_shift_tb.delayed = scan_shift_tb.delayed + 1;
  else
    scan_shift_tb.undelayed = scan_shift_tb.undelayed + 1;
  disable watch_clock;
end

endmodule

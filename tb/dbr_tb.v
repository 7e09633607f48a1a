// ===========================================================================
// dbr_tb.v : self-checking top-level testbench of dbr
// ===========================================================================
`timescale 1ns / 1ps

module dbr_tb;

// ===========================================================================
// Constants
// ===========================================================================
localparam integer LATENCY          = 23;
localparam integer MAX_SAMPLES      = 65536;
localparam integer MAX_TRANSFERS    = 4096;
localparam integer MAX_ERRORS       = 8;
localparam integer ACK_TIMEOUT      = 64;
localparam integer FIRST_VALID_MAX  = 32;
localparam integer FIRST_VALID_EDGE = 26;
localparam integer WARM_UP_CYCLES   = 2048;
localparam real    CFG_HALF_NS      = 20.0;
localparam real    CFG_START_NS     = 3.37;
localparam real    RESET_NS         = 160.0;
localparam real    ACK_GRACE_NS     = 120.0;

// registers
localparam [7:0]   REG_ID           = 8'h00;
localparam [7:0]   REG_STATUS       = 8'h01;
localparam [7:0]   REG_SWAP_TIME_LO = 8'h02;
localparam [7:0]   REG_SWAP_TIME_HI = 8'h03;
localparam [7:0]   REG_SWAP_CTRL    = 8'h04;
localparam [7:0]   REG_COUNT_LO     = 8'h05;
localparam [7:0]   REG_COUNT_HI     = 8'h06;
localparam [7:0]   REG_LANE_ACTIVE  = 8'h07;
localparam [7:0]   LANE_BASE        = 8'h20;
localparam [3:0]   LANE_CTRL        = 4'hA;
localparam [31:0]  ID_VALUE         = 32'h4442_5231;
localparam [31:0]  SWAPPED          = 32'h0001_0000;
localparam [31:0]  EPOCH_SEEN       = 32'h0008_0000;
localparam [31:0]  SATURATED        = 32'h0010_0000;

// sample drive modes
localparam [2:0]   DRIVE_QUIET      = 3'd0;
localparam [2:0]   DRIVE_VECTOR     = 3'd1;
localparam [2:0]   DRIVE_RANDOM     = 3'd2;
localparam [2:0]   DRIVE_IMPULSE    = 3'd3;
localparam [2:0]   DRIVE_CONSTANT   = 3'd4;
localparam [2:0]   DRIVE_PULSE      = 3'd5;

// reset kinds, as bit sets
localparam integer RESET_CORE       = 1;
localparam integer RESET_CFG        = 2;
localparam integer RESET_BOTH       = 3;

// transfer phase at reset assertion
localparam integer PHASE_UNSEEN     = 0;
localparam integer PHASE_REQUEST    = 1;
localparam integer PHASE_ACKED      = 2;
localparam integer PHASE_RELEASED   = 3;
localparam integer PHASE_IDLE       = 4;

// impulse I = 100 at delay 0, phase 0, weight 64 (F = 1600, c = 2047, s = 6)
localparam [15:0]  IMPULSE_I        = 16'd1599;
localparam [15:0]  IMPULSE_Q        = -16'sd5;

// one constant sample per lane, lane k in bits [8k+7:8k]
localparam [31:0]  CONSTANT_I       = 32'h5A_C3_27_71;
localparam [31:0]  CONSTANT_Q       = 32'h1E_66_9B_D4;
localparam integer COSINE_AT_ZERO   = 2047;
localparam integer SINE_AT_ZERO     = 6;

// ===========================================================================
// Ports and design
// ===========================================================================
reg         core_clk;
reg         core_rst_n;
reg         cfg_clk;
reg         cfg_rst_n;
reg  [31:0] ant_i;
reg  [31:0] ant_q;
reg  [3:0]  ant_valid;
reg         epoch;
wire [15:0] beam_i;
wire [15:0] beam_q;
wire        beam_valid;
reg         cfg_req;
reg         cfg_write;
reg  [7:0]  cfg_addr;
reg  [31:0] cfg_wdata;
wire        cfg_ack;
wire [31:0] cfg_rdata;
reg         scan_en;
reg         scan_mode;
reg  [9:0]  scan_in;
wire [9:0]  scan_out;
reg         bist_en;
reg  [2:0]  bist_bank;
reg  [8:0]  bist_addr;
reg  [15:0] bist_din;
reg  [15:0] bist_bm;
reg         bist_wen;
reg         bist_ren;
wire [15:0] bist_dout;

dbr dut (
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
  .scan_en    (scan_en),
  .scan_mode  (scan_mode),
  .scan_in    (scan_in),
  .scan_out   (scan_out),
  .bist_en    (bist_en),
  .bist_bank  (bist_bank),
  .bist_addr  (bist_addr),
  .bist_din   (bist_din),
  .bist_bm    (bist_bm),
  .bist_wen   (bist_wen),
  .bist_ren   (bist_ren),
  .bist_dout  (bist_dout)
);

// ===========================================================================
// Run state
// ===========================================================================
reg  [8*16-1:0]  test_name;
reg  [8*160-1:0] message;
reg  [8*160-1:0] first_error;
reg  [8*64-1:0]  case_folder;
reg              finished;
integer          error_count;
integer          seed;
integer          watchdog_cycles;

// core side
integer          core_cycle;
integer          release_cycle;
integer          release_edge;
integer          last_valid_cycle;
integer          valid_total;
reg              core_held;
reg              cadence_lost;
real             core_assert_ns;
reg              cfg_held;
reg              gap_window;
integer          gaps_seen;

// sample drive
reg  [2:0]       drive_mode;
reg              follow_strobe;
reg              parity_known;
reg              valid_parity;
reg              sparse_valid;
reg              random_epoch;
reg              epoch_request;
integer          epoch_cycle;
reg              impulse_request;
integer          impulse_lane;
integer          impulse_cycle;

// beam watch
reg              zero_window;
integer          nonzero_outputs;
integer          impulse_out_cycle;
reg  [31:0]      impulse_out_value;
integer          beam_index;
integer          beam_index_cycle;
integer          constant_first;
reg  [31:0]      constant_value;

// vectors
reg  [79:0]      stim_mem   [0:MAX_SAMPLES-1];
reg  [31:0]      expect_mem [0:MAX_SAMPLES-1];
reg  [127:0]     cfg_mem    [0:MAX_TRANSFERS-1];
reg  [31:0]      meta_mem   [0:1];
integer          sample_count;
integer          transfer_count;
integer          vector_start;
integer          captured_index;
integer          checked_outputs;
integer          first_check_cycle;
integer          last_check_cycle;
integer          throughput_valids;
integer          first_nonzero_cycle;
reg              outputs_done;

// control port
integer          cfg_cycle;
reg              req_at_edge;
reg              ack_before;
reg              cfg_reset_seen;
integer          ack_rises;
reg  [31:0]      last_read;
reg              last_read_known;
reg              due_armed;
integer          due_index;
integer          due_cycle;
reg  [31:0]      shadow [0:255];

// BIST
reg  [15:0]      bist_model [0:4095];
reg  [15:0]      bist_known [0:4095];
reg              bist_expect_valid [0:15];
reg  [15:0]      bist_expect_value [0:15];
reg  [15:0]      bist_expect_mask  [0:15];
integer          bist_expect_cycle [0:15];
reg  [11:0]      bist_expect_word  [0:15];
reg  [15:0]      bist_hold;
integer          bist_reads;

// reset coverage
integer          phase_hits  [0:19];
integer          first_hits  [0:3];

// saturation pulses and access timing
reg  [31:0]      pulse_mem [0:31];
integer          pulse_cycle;
integer          pulse_out_cycle;
integer          pulse_kind;
reg              pulse_watch;
reg              pulse_train;
integer          pulses_checked;
real             core_edge_ns;
reg  [43:0]      timing_fit;
integer          timing_stage;
integer          timing_edges;

integer          i;

// ===========================================================================
// Clocks
// ===========================================================================
real core_period_ns;
real core_high_ns;
real core_low_ns;

initial begin
  core_period_ns = 8.695;
  if ($value$plusargs("period_ns=%f", core_period_ns)) begin end
  core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
  core_low_ns  = core_period_ns - core_high_ns;
  core_clk = 1'b0;
  forever begin
    #(core_low_ns);
    core_clk = 1'b1;
    #(core_high_ns);
    core_clk = 1'b0;
  end
end

// The configuration clock starts off a core edge, and 40 ns is no multiple
// of the core period, so the two clocks slide through every phase.
initial begin
  cfg_clk = 1'b0;
  #(CFG_START_NS);
  forever begin
    cfg_clk = 1'b1;
    #(CFG_HALF_NS);
    cfg_clk = 1'b0;
    #(CFG_HALF_NS);
  end
end

// ===========================================================================
// Verdict
// ===========================================================================
task report_error;
  begin
    error_count = error_count + 1;
    if (error_count == 1)
      first_error = message;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %0.1f ns: %0s", $realtime, message);
    if (error_count >= MAX_ERRORS)
      finish_run;
  end
endtask

task fail_now;
  begin
    report_error;
    finish_run;
  end
endtask

task finish_run;
  begin
    if (finished) begin
    end else if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0s (%0d errors)", first_error, error_count);
    end
    finished = 1'b1;
    $finish;

    // the caller must not go on within this time step
    forever
      #1000.0;
  end
endtask

always @(posedge core_clk) begin
  if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
    $sformat(message, "watchdog: run %0s still going at core cycle %0d", test_name, core_cycle);
    fail_now;
  end
end

// ===========================================================================
// Core side: cycle count and captured samples
// ===========================================================================
// Cycle k runs from rising edge k to k + 1. Inputs change and outputs are
// read at the falling edge inside it. After a core reset, release_edge is the
// cycle of the first rising edge that samples core_rst_n high.
always @(posedge core_clk) begin
  if (drive_mode == DRIVE_VECTOR && vector_start >= 0 && core_cycle >= vector_start
      && (core_cycle - vector_start) % 2 == 0)
    captured_index = (core_cycle - vector_start) / 2;
  core_cycle   = core_cycle + 1;
  core_edge_ns = $realtime;
  if (!core_rst_n)
    release_edge = -1;
  else if (release_edge == -1)
    release_edge = core_cycle;
end

always @(negedge core_rst_n)
  core_assert_ns = $realtime;

// ===========================================================================
// Core side: monitors, sample drive and output checks
// ===========================================================================
always @(negedge core_clk) begin
  check_core_reset;
  check_cadence;
  drive_samples;
  check_vectors;
  watch_beam;
  check_bist_dout;
  check_pulse;
end

task check_core_reset;
  begin
    if (!core_rst_n) begin
      if (core_held && (beam_valid !== 1'b0 || beam_i !== 16'd0 || beam_q !== 16'd0
                             || bist_dout !== 16'd0)) begin
        $sformat(message, "core reset: beam_valid %b beam_i %h beam_q %h bist_dout %h, all must be zero",
                 beam_valid, beam_i, beam_q, bist_dout);
        report_error;
      end
      core_held        = 1'b1;
      release_cycle    = -1;
      beam_index       = 0;
      last_valid_cycle = -1;
      cadence_lost     = 1'b0;
      if (follow_strobe)
        parity_known = 1'b0;
      bist_hold = 16'd0;
      for (i = 0; i < 16; i = i + 1)
        bist_expect_valid[i] = 1'b0;
    end else if (core_held) begin
      core_held     = 1'b0;
      release_cycle = core_cycle;
    end
  end
endtask

task check_cadence;
  integer interval;
  begin
    if (core_rst_n && release_cycle >= 0) begin
      interval = core_cycle - last_valid_cycle;
      if (beam_valid) begin
        if (last_valid_cycle >= 0 && !(interval == 2 || (interval == 3 && gap_window))) begin
          $sformat(message, "beam_valid %0d cycles after the previous one at cycle %0d", interval, core_cycle);
          report_error;
        end
        if (interval == 3 && gap_window && last_valid_cycle >= 0)
          gaps_seen = gaps_seen + 1;
        if (last_valid_cycle < 0 && !cadence_lost && release_edge >= 0
            && core_cycle - release_edge != FIRST_VALID_EDGE) begin
          $sformat(message, "first beam_valid at edge %0d of the core reset release, expected edge %0d",
                   core_cycle - release_edge, FIRST_VALID_EDGE);
          report_error;
        end
        last_valid_cycle = core_cycle;
        cadence_lost     = 1'b0;
        valid_total      = valid_total + 1;
        if (follow_strobe) begin
          valid_parity = ~core_cycle[0];
          parity_known = 1'b1;
        end
      end else if (!cadence_lost) begin
        if (last_valid_cycle >= 0 && interval > (gap_window ? 3 : 2)) begin
          $sformat(message, "beam_valid missing at cycle %0d, last high at cycle %0d", core_cycle, last_valid_cycle);
          report_error;
          cadence_lost     = 1'b1;
          last_valid_cycle = -1;
        end else if (last_valid_cycle < 0 && core_cycle - release_cycle > FIRST_VALID_MAX) begin
          $sformat(message, "no beam_valid within %0d cycles of core reset", FIRST_VALID_MAX);
          report_error;
          cadence_lost = 1'b1;
        end
      end
    end
  end
endtask

task drive_samples;
  begin
    case (drive_mode)
      DRIVE_VECTOR:   drive_vector;
      DRIVE_RANDOM:   drive_traffic;
      DRIVE_IMPULSE:  drive_traffic;
      DRIVE_CONSTANT: drive_traffic;
      DRIVE_PULSE:    drive_traffic;
      default: begin
        ant_i     = 32'd0;
        ant_q     = 32'd0;
        ant_valid = 4'd0;
        epoch     = 1'b0;
      end
    endcase
  end
endtask

task drive_vector;
  reg [79:0] word;
  integer    offset;
  integer    index;
  begin
    if (vector_start < 0) begin
      ant_i     = 32'd0;
      ant_q     = 32'd0;
      ant_valid = 4'd0;
      epoch     = 1'b0;
      bist_en   = 1'b0;
      if (core_rst_n && beam_valid)
        vector_start = core_cycle + 1;
    end else begin
      offset = core_cycle - vector_start;

      // BIST bit of sample n: bist_en in cycles 5 and 6 of n, so the
      // registered bist_en covers its read staging cycle alone
      index   = (offset - 5) / 2;
      bist_en = offset >= 5 && index < sample_count && stim_mem[index][69];

      index  = offset / 2;
      word   = (index < sample_count) ? stim_mem[index] : 80'd0;
      if (offset % 2 == 0) begin
        ant_i     = {word[55:48], word[39:32], word[23:16], word[7:0]};
        ant_q     = {word[63:56], word[47:40], word[31:24], word[15:8]};
        ant_valid = word[67:64];
        epoch     = word[68];
      end else begin
        ant_valid = word[75:72];
        epoch     = 1'b0;
      end
    end
  end
endtask

task drive_traffic;
  reg sampling;
  begin
    sampling = parity_known && (core_cycle[0] == valid_parity);
    if (drive_mode == DRIVE_RANDOM) begin
      ant_i = $random(seed);
      ant_q = $random(seed);
    end else if (drive_mode == DRIVE_CONSTANT) begin
      ant_i = CONSTANT_I;
      ant_q = CONSTANT_Q;
    end else if (drive_mode == DRIVE_PULSE) begin
      ant_i = pulse_mem[2];
      ant_q = pulse_mem[3];
      if (sampling && (core_cycle == pulse_cycle || (pulse_train && core_cycle % 16 < 2))) begin
        ant_i = pulse_mem[4 + 2 * pulse_kind];
        ant_q = pulse_mem[5 + 2 * pulse_kind];
      end
    end else begin
      ant_i = 32'd0;
      ant_q = 32'd0;
    end
    ant_valid = 4'd0;
    epoch     = 1'b0;
    if (sampling) begin
      ant_valid = sparse_valid ? (($random(seed) | $random(seed)) & 4'hF) : 4'hF;
      if (epoch_request) begin
        epoch         = 1'b1;
        epoch_request = 1'b0;
        epoch_cycle   = core_cycle;
      end else if (random_epoch && ($random(seed) & 511) == 0) begin
        epoch = 1'b1;
      end
      if (drive_mode == DRIVE_IMPULSE && impulse_request) begin
        ant_i[8*impulse_lane +: 8] = 8'd100;
        impulse_request = 1'b0;
        impulse_cycle   = core_cycle;
      end
    end
  end
endtask

task check_vectors;
  integer index;
  begin
    if (drive_mode == DRIVE_VECTOR && core_rst_n) begin
      if (beam_valid && {beam_q, beam_i} != 32'd0 && first_nonzero_cycle < 0)
        first_nonzero_cycle = core_cycle;
      if (vector_start < 0 || core_cycle < vector_start + LATENCY) begin
        if (beam_valid && {beam_q, beam_i} != 32'd0) begin
          $sformat(message, "output before sample 0 at cycle %0d: i %0d q %0d, expected zero",
                   core_cycle, $signed(beam_i), $signed(beam_q));
          report_error;
        end
      end else if ((core_cycle - vector_start - LATENCY) % 2 == 0) begin
        index = (core_cycle - vector_start - LATENCY) / 2;
        if (index < sample_count) begin
          if (!beam_valid) begin
            $sformat(message, "output %0d missing: beam_valid low at cycle %0d", index, core_cycle);
            report_error;
          end else if ({beam_q, beam_i} !== expect_mem[index]) begin
            $sformat(message, "output %0d: expected i %0d q %0d (%h), got i %0d q %0d (%h)", index,
                     $signed(expect_mem[index][15:0]), $signed(expect_mem[index][31:16]), expect_mem[index],
                     $signed(beam_i), $signed(beam_q), {beam_q, beam_i});
            report_error;
          end
          checked_outputs = checked_outputs + 1;
          if (index == 0)
            first_check_cycle = core_cycle;
          if (index == sample_count - 1) begin
            last_check_cycle = core_cycle;
            outputs_done     = 1'b1;
          end
        end
      end
      if (beam_valid && first_check_cycle >= 0 && (last_check_cycle < 0 || last_check_cycle == core_cycle))
        throughput_valids = throughput_valids + 1;
    end
  end
endtask

// Outputs are numbered from the first beam_valid after a core reset, which
// is the output of the strobe with count 0.
task watch_beam;
  reg [31:0] expected;
  begin
    if (core_rst_n && beam_valid) begin
      if ({beam_q, beam_i} != 32'd0) begin
        nonzero_outputs = nonzero_outputs + 1;
        if (zero_window) begin
          $sformat(message, "beam not zero at cycle %0d: i %0d q %0d", core_cycle, $signed(beam_i), $signed(beam_q));
          report_error;
        end
        if (impulse_cycle >= 0 && core_cycle > impulse_cycle && impulse_out_cycle < 0) begin
          impulse_out_cycle = core_cycle;
          impulse_out_value = {beam_q, beam_i};
        end
      end
      if (constant_first >= 0) begin
        expected = (beam_index < constant_first) ? 32'd0 : constant_value;
        if ({beam_q, beam_i} !== expected) begin
          $sformat(message, "output %0d after core reset: expected i %0d q %0d, got i %0d q %0d (lanes live from %0d)",
                   beam_index, $signed(expected[15:0]), $signed(expected[31:16]), $signed(beam_i),
                   $signed(beam_q), constant_first);
          report_error;
        end
      end
      beam_index_cycle = core_cycle;
      beam_index       = beam_index + 1;
    end
  end
endtask

// four live lanes at delay 0 and phase 0 with the constant samples
function [31:0] constant_beam;
  input integer weight_first;
  input integer weight_step;
  integer k;
  integer fi;
  integer fq;
  integer sum_i;
  integer sum_q;
  begin
    sum_i = 0;
    sum_q = 0;
    for (k = 0; k < 4; k = k + 1) begin
      fi    = 16 * $signed(CONSTANT_I[8*k +: 8]);
      fq    = 16 * $signed(CONSTANT_Q[8*k +: 8]);
      sum_i = sum_i + ((fi * COSINE_AT_ZERO + fq * SINE_AT_ZERO) >>> 11) * (weight_first + weight_step * k);
      sum_q = sum_q + ((fq * COSINE_AT_ZERO - fi * SINE_AT_ZERO) >>> 11) * (weight_first + weight_step * k);
    end
    sum_i = (sum_i + 32) >>> 6;
    sum_q = (sum_q + 32) >>> 6;
    constant_beam = {sum_q[15:0], sum_i[15:0]};
  end
endfunction

// bist_dout must change only in the sixth cycle after a read request.
task check_bist_dout;
  integer slot;
  begin
    if (core_rst_n) begin
      slot = core_cycle % 16;
      if (bist_expect_valid[slot]) begin
        if ((bist_dout & bist_expect_mask[slot]) !== (bist_expect_value[slot] & bist_expect_mask[slot])) begin
          $sformat(message, "bist_dout for the read of bank %0d word %h at cycle %0d: expected %h, got %h",
                   bist_expect_word[slot][11:9], bist_expect_word[slot][8:0], bist_expect_cycle[slot],
                   bist_expect_value[slot], bist_dout);
          report_error;
        end
        bist_hold                = bist_dout;
        bist_expect_valid[slot]  = 1'b0;
        bist_reads               = bist_reads + 1;
      end else if (bist_dout !== bist_hold) begin
        $sformat(message, "bist_dout changed to %h at cycle %0d with no read six cycles before", bist_dout, core_cycle);
        report_error;
        bist_hold = bist_dout;
      end
    end
  end
endtask

// ===========================================================================
// Control port monitor
// ===========================================================================
always @(posedge cfg_clk) begin
  cfg_cycle   = cfg_cycle + 1;
  req_at_edge = cfg_req;
  if (due_armed && due_cycle < 0 && captured_index >= due_index)
    due_cycle = cfg_cycle;
end

always @(negedge cfg_rst_n) begin
  cfg_reset_seen  = 1'b1;
  last_read       = 32'd0;
  last_read_known = 1'b1;
end

always @(negedge core_rst_n)
  last_read_known = 1'b0;

always @(negedge cfg_clk) begin
  if (!cfg_rst_n && cfg_held && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)) begin
    $sformat(message, "cfg reset: cfg_ack %b cfg_rdata %h, both must be low", cfg_ack, cfg_rdata);
    report_error;
  end
  if (cfg_ack && !ack_before) begin
    ack_rises = ack_rises + 1;
    if (!req_at_edge) begin
      $sformat(message, "cfg_ack rose with cfg_req low at cfg cycle %0d", cfg_cycle);
      report_error;
    end
    // An ack already on its way through the synchronizer may still land
    // just after the core reset asserts, so three cycles are allowed.
    if (!core_rst_n && $realtime - core_assert_ns > ACK_GRACE_NS) begin
      $sformat(message, "cfg_ack rose %0.1f ns into a core reset", $realtime - core_assert_ns);
      report_error;
    end
  end
  if (!cfg_ack && ack_before && req_at_edge && !cfg_reset_seen && cfg_rst_n) begin
    $sformat(message, "cfg_ack fell while cfg_req was high at cfg cycle %0d", cfg_cycle);
    report_error;
  end
  ack_before     = cfg_ack;
  cfg_reset_seen = !cfg_rst_n;
  cfg_held       = !cfg_rst_n;
end

// ===========================================================================
// Control port master
// ===========================================================================
// Called at a falling cfg_clk edge, returns at the one where cfg_ack is seen
// low again. With timed set, the ack must rise 4 to 10 and fall 1 to 2
// cycles after the request edges.
task cfg_transfer;
  input         write;
  input  [7:0]  address;
  input  [31:0] data;
  input         timed;
  output [31:0] read_data;
  integer       raise_cycle;
  integer       drop_cycle;
  begin
    if (cfg_ack) begin
      $sformat(message, "request to %h raised while cfg_ack is still high", address);
      report_error;
    end
    cfg_addr    = address;
    cfg_write   = write;
    cfg_wdata   = write ? data : $random(seed);
    cfg_req     = 1'b1;
    raise_cycle = cfg_cycle;

    @(negedge cfg_clk);
    while (!cfg_ack && cfg_cycle - raise_cycle < ACK_TIMEOUT)
      @(negedge cfg_clk);
    if (!cfg_ack) begin
      $sformat(message, "no cfg_ack within %0d cycles for %0s of %h", ACK_TIMEOUT, write ? "write" : "read", address);
      fail_now;
    end
    if (timed && (cfg_cycle - raise_cycle < 4 || cfg_cycle - raise_cycle > 10)) begin
      $sformat(message, "cfg_ack rose %0d cycles after cfg_req (%0s of %h)", cfg_cycle - raise_cycle,
               write ? "write" : "read", address);
      report_error;
    end
    read_data = cfg_rdata;

    // release, and move the request words, which the port must have taken
    cfg_req    = 1'b0;
    cfg_addr   = $random(seed);
    cfg_write  = $random(seed);
    cfg_wdata  = $random(seed);
    drop_cycle = cfg_cycle;
    @(negedge cfg_clk);
    while (cfg_ack && cfg_cycle - drop_cycle < ACK_TIMEOUT) begin
      if (!write && cfg_rdata !== read_data) begin
        $sformat(message, "cfg_rdata moved from %h to %h while cfg_ack high", read_data, cfg_rdata);
        report_error;
      end
      @(negedge cfg_clk);
    end
    if (cfg_ack) begin
      $sformat(message, "cfg_ack still high %0d cycles after cfg_req fell", ACK_TIMEOUT);
      fail_now;
    end
    if (timed && cfg_cycle - drop_cycle > 2) begin
      $sformat(message, "cfg_ack fell %0d cycles after cfg_req", cfg_cycle - drop_cycle);
      report_error;
    end

    if (write && timed && last_read_known && cfg_rdata !== last_read) begin
      $sformat(message, "cfg_rdata changed from %h to %h on a write", last_read, cfg_rdata);
      report_error;
    end
    if (!write) begin
      last_read       = read_data;
      last_read_known = 1'b1;
    end
  end
endtask

task cfg_write_reg;
  input [7:0]  address;
  input [31:0] data;
  reg   [31:0] unused;
  begin
    @(negedge cfg_clk);
    cfg_transfer(1'b1, address, data, 1'b1, unused);
    shadow[address] = data & read_mask(address);
  end
endtask

task cfg_read_reg;
  input  [7:0]  address;
  output [31:0] data;
  begin
    @(negedge cfg_clk);
    cfg_transfer(1'b0, address, 32'd0, 1'b1, data);
  end
endtask

task cfg_check_reg;
  input [7:0]  address;
  input [31:0] expected;
  input [31:0] mask;
  reg   [31:0] data;
  begin
    cfg_read_reg(address, data);
    if ((data & mask) !== (expected & mask)) begin
      $sformat(message, "register %h reads %h, expected %h under mask %h", address, data, expected, mask);
      report_error;
    end
  end
endtask

// ===========================================================================
// Register map
// ===========================================================================
function [7:0] lane_reg;
  input integer lane;
  input [3:0]   offset;
  begin
    lane_reg = LANE_BASE + 8'h10 * lane + offset;
  end
endfunction

function [31:0] read_mask;
  input [7:0] address;
  begin
    if (address == REG_SWAP_TIME_LO)
      read_mask = 32'hFFFF_FFFF;
    else if (address == REG_SWAP_TIME_HI)
      read_mask = 32'h0000_FFFF;
    else if (address >= 8'h20 && address < 8'h60 && address[3:0] <= LANE_CTRL) begin
      case (address[3:0])
        4'h1, 4'h3, 4'h6, 4'h8: read_mask = 32'h00FF_FFFF;
        LANE_CTRL:              read_mask = 32'h0000_FF01;
        default:                read_mask = 32'hFFFF_FFFF;
      endcase
    end else
      read_mask = 32'h0000_0000;
  end
endfunction

// read-write registers, numbered 0 to 45
function [7:0] rw_reg;
  input integer index;
  begin
    if (index == 0)
      rw_reg = REG_SWAP_TIME_LO;
    else if (index == 1)
      rw_reg = REG_SWAP_TIME_HI;
    else
      rw_reg = lane_reg((index - 2) / 11, (index - 2) % 11);
  end
endfunction

// lane registers with all 32 bits stored
function [7:0] full_reg;
  input integer pick;
  reg   [3:0]   offset;
  begin
    case (pick % 6)
      0:       offset = 4'h0;
      1:       offset = 4'h2;
      2:       offset = 4'h4;
      3:       offset = 4'h5;
      4:       offset = 4'h7;
      default: offset = 4'h9;
    endcase
    full_reg = lane_reg((pick / 6) % 4, offset);
  end
endfunction

task shadow_reset;
  begin
    for (i = 0; i < 256; i = i + 1)
      shadow[i] = 32'd0;
  end
endtask

task check_rw_sample;
  input integer count;
  integer       n;
  reg   [7:0]   address;
  begin
    for (n = 0; n < count; n = n + 1) begin
      address = rw_reg(({$random(seed)} % 46));
      cfg_check_reg(address, shadow[address], 32'hFFFF_FFFF);
    end
  end
endtask

task check_register_map;
  integer n;
  reg [31:0] data;
  begin
    // identification and unmapped words
    cfg_check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    cfg_write_reg(REG_ID, 32'h0);
    cfg_check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    cfg_check_reg(REG_SWAP_CTRL, 32'h0, 32'hFFFF_FFFF);
    cfg_check_reg(REG_LANE_ACTIVE, 32'h0, 32'hFFFF_FFFF);
    cfg_check_reg(REG_STATUS, 32'h0, 32'hFFF0_0000);
    cfg_read_reg(REG_COUNT_LO, data);
    cfg_check_reg(REG_COUNT_HI, 32'h0, 32'hFFFF_FFFF);
    cfg_write_reg(8'h08, 32'hFFFF_FFFF);
    cfg_write_reg(8'h2B, 32'hFFFF_FFFF);
    cfg_write_reg(8'h6F, 32'hFFFF_FFFF);
    cfg_write_reg(8'hFF, 32'hFFFF_FFFF);
    cfg_check_reg(8'h08, 32'h0, 32'hFFFF_FFFF);
    cfg_check_reg(8'h1F, 32'h0, 32'hFFFF_FFFF);
    cfg_check_reg(8'h2B, 32'h0, 32'hFFFF_FFFF);
    cfg_check_reg(8'h5F, 32'h0, 32'hFFFF_FFFF);
    cfg_check_reg(8'h6F, 32'h0, 32'hFFFF_FFFF);
    cfg_check_reg(8'hFF, 32'h0, 32'hFFFF_FFFF);

    // every read-write register, first all ones, then random words
    for (n = 0; n < 46; n = n + 1)
      cfg_write_reg(rw_reg(n), 32'hFFFF_FFFF);
    for (n = 0; n < 46; n = n + 1)
      cfg_check_reg(rw_reg(n), read_mask(rw_reg(n)), 32'hFFFF_FFFF);
    for (n = 0; n < 46; n = n + 1)
      cfg_write_reg(rw_reg(n), $random(seed));
    for (n = 0; n < 46; n = n + 1)
      cfg_check_reg(rw_reg(n), shadow[rw_reg(n)], 32'hFFFF_FFFF);
  end
endtask

// ===========================================================================
// Resets and lane control
// ===========================================================================
task start_reset;
  begin
    cfg_req    = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    #(RESET_NS + 40.0);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    shadow_reset;
  end
endtask

task wait_core_cycles;
  input integer cycles;
  integer       n;
  begin
    for (n = 0; n < cycles; n = n + 1)
      @(negedge core_clk);
  end
endtask

task wait_beam;
  integer n;
  begin
    n = 0;
    while (last_valid_cycle < 0 && n < 4 * FIRST_VALID_MAX) begin
      @(negedge core_clk);
      n = n + 1;
    end
    if (last_valid_cycle < 0) begin
      $sformat(message, "no beam_valid after reset");
      fail_now;
    end
  end
endtask

// Arms a swap far enough ahead of the count to survive the transfers.
task arm_swap_ahead;
  input integer ahead;
  reg   [31:0]  count_low;
  reg   [31:0]  count_high;
  reg   [47:0]  time_value;
  begin
    cfg_read_reg(REG_COUNT_LO, count_low);
    cfg_read_reg(REG_COUNT_HI, count_high);
    time_value = {count_high[15:0], count_low} + ahead;
    cfg_write_reg(REG_SWAP_TIME_LO, time_value[31:0]);
    cfg_write_reg(REG_SWAP_TIME_HI, {16'd0, time_value[47:32]});
    cfg_write_reg(REG_SWAP_CTRL, 32'd1);
  end
endtask

task wait_lane_active;
  input [3:0] lanes;
  integer     n;
  reg   [31:0] data;
  begin
    data = 32'hFFFF_FFFF;
    n    = 0;
    while (data !== {28'd0, lanes} && n < 40) begin
      cfg_read_reg(REG_LANE_ACTIVE, data);
      n = n + 1;
    end
    if (data !== {28'd0, lanes}) begin
      $sformat(message, "LANE_ACTIVE reads %h, expected %h after the swap", data, lanes);
      fail_now;
    end
  end
endtask

// random shadow set on two lanes, swapped in
task randomize_state;
  integer lane;
  begin
    lane = {$random(seed)} % 4;
    cfg_write_reg(lane_reg(lane, LANE_CTRL), $random(seed) | 32'd1);
    cfg_write_reg(lane_reg(lane, 4'h1), $random(seed));
    cfg_write_reg(lane_reg((lane + 1) % 4, LANE_CTRL), $random(seed));
    arm_swap_ahead(200);
  end
endtask

// ===========================================================================
// Vector runs
// ===========================================================================
task require_file;
  input [8*96-1:0] path;
  integer          handle;
  begin
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $sformat(message, "cannot open %0s", path);
      fail_now;
    end
    $fclose(handle);
  end
endtask

task load_vectors;
  reg [8*96-1:0] folder;
  reg [8*96-1:0] path;
  begin
    $sformat(folder, "%0s/%0s", case_folder, test_name);
    $sformat(path, "%0s/meta.hex", folder);
    require_file(path);
    meta_mem[0] = 32'hFFFF_FFFF;
    meta_mem[1] = 32'hFFFF_FFFF;
    $readmemh(path, meta_mem);
    sample_count   = meta_mem[0];
    transfer_count = meta_mem[1];
    if (sample_count < 1 || sample_count > MAX_SAMPLES || transfer_count < 0 || transfer_count > MAX_TRANSFERS) begin
      $sformat(message, "%0s gives %0d samples and %0d transfers", path, sample_count, transfer_count);
      fail_now;
    end

    $sformat(path, "%0s/stim.hex", folder);
    require_file(path);
    stim_mem[sample_count - 1] = {80{1'b1}};
    $readmemh(path, stim_mem, 0, sample_count - 1);
    $sformat(path, "%0s/expect.hex", folder);
    require_file(path);
    $readmemh(path, expect_mem, 0, sample_count - 1);
    if (transfer_count > 0) begin
      $sformat(path, "%0s/cfg.hex", folder);
      require_file(path);
      $readmemh(path, cfg_mem, 0, transfer_count - 1);
    end
    if (stim_mem[sample_count - 1][79:76] !== 4'd0 || stim_mem[sample_count - 1][71:70] !== 2'd0) begin
      $sformat(message, "stim.hex of %0s is short or has reserved bits set", test_name);
      fail_now;
    end
    $display("vectors %0s: %0d samples, %0d transfers", test_name, sample_count, transfer_count);
  end
endtask

// Transfer j is due in the first cfg_clk cycle after the sampling cycle of
// its start sample, and the previous transfer must be over by then.
task run_vector_transfers;
  integer      j;
  reg [127:0]  line;
  reg [31:0]   data;
  begin
    if (transfer_count > 0) begin
      @(negedge cfg_clk);
      due_cycle = -1;
      due_index = cfg_mem[0][127:112];
      due_armed = 1'b1;
      for (j = 0; j < transfer_count; j = j + 1) begin
        if (due_cycle >= 0 && due_cycle < cfg_cycle) begin
          $sformat(message, "transfer %0d late: due at sample %0d, transfer %0d still running", j, due_index, j - 1);
          fail_now;
        end
        while (due_cycle < 0)
          @(negedge cfg_clk);
        line = cfg_mem[j];
        if (j + 1 < transfer_count) begin
          due_cycle = -1;
          due_index = cfg_mem[j + 1][127:112];
        end else
          due_armed = 1'b0;

        cfg_transfer(line[104], line[103:96], line[95:64], 1'b1, data);
        if (line[105] && (data & line[31:0]) !== (line[63:32] & line[31:0])) begin
          $sformat(message, "transfer %0d at sample %0d: read of %h gave %h, expected %h under mask %h",
                   j, line[127:112], line[103:96], data, line[63:32], line[31:0]);
          report_error;
        end
      end
    end
  end
endtask

task run_vectors;
  integer n;
  integer first_nonzero;
  integer latency;
  real    cycles_per_output;
  begin
    load_vectors;
    watchdog_cycles = 2 * sample_count + 20000;
    if (transfer_count > 0)
      watchdog_cycles = watchdog_cycles + 2 * cfg_mem[transfer_count - 1][127:112];
    drive_mode = DRIVE_VECTOR;
    start_reset;
    run_vector_transfers;
    while (!outputs_done)
      @(negedge core_clk);
    @(negedge core_clk);
    if (checked_outputs != sample_count) begin
      $sformat(message, "%0d of %0d outputs checked", checked_outputs, sample_count);
      report_error;
    end
    $display("vectors %0s: %0d outputs checked at %0d cycles, %0d transfers", test_name,
             checked_outputs, LATENCY, transfer_count);

    // throughput and latency, measured
    if (test_name == "workload") begin
      first_nonzero = -1;
      for (n = sample_count - 1; n >= 0; n = n - 1)
        if (expect_mem[n] != 32'd0)
          first_nonzero = n;
      if (first_nonzero < 0 || first_nonzero_cycle < 0) begin
        $sformat(message, "workload: no non-zero output to measure the latency on");
        fail_now;
      end
      latency = first_nonzero_cycle - (vector_start + 2 * first_nonzero);
      cycles_per_output = (last_check_cycle - first_check_cycle) * 1.0 / (throughput_valids - 1);
      $display("FIGURE cycles_per_output %0.3f", cycles_per_output);
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != LATENCY) begin
        $sformat(message, "latency %0d cycles, specified %0d", latency, LATENCY);
        report_error;
      end
      if (cycles_per_output != 2.0) begin
        $sformat(message, "%0.3f cycles per output, specified 2.0", cycles_per_output);
        report_error;
      end
      // All four lanes are live here, so a lane at another latency would
      // break the bit-exact match at this one alignment.
      $display("latency %0d cycles in all four lanes: %0d outputs bit-exact at one alignment",
               latency, checked_outputs);
    end
  end
endtask

// ===========================================================================
// Phase acquisition and lane latency
// ===========================================================================
task run_phase_acquisition;
  integer     lane;
  reg  [31:0] data;
  begin
    watchdog_cycles = core_cycle + 40000;
    drive_mode    = DRIVE_RANDOM;
    follow_strobe = 1'b1;
    sparse_valid  = 1'b0;
    random_epoch  = 1'b0;
    start_reset;
    wait_beam;
    wait_core_cycles(4);

    // every lane presents its valids in the off cycles
    follow_strobe = 1'b0;
    valid_parity  = ~valid_parity;
    for (lane = 0; lane < 4; lane = lane + 1)
      cfg_write_reg(lane_reg(lane, LANE_CTRL), 32'h0000_4001);
    cfg_write_reg(REG_SWAP_TIME_LO, 32'd8);
    cfg_write_reg(REG_SWAP_TIME_HI, 32'd0);
    cfg_write_reg(REG_SWAP_CTRL, 32'd2);
    cfg_check_reg(REG_SWAP_CTRL, 32'd2, 32'hFFFF_FFFF);

    // epoch arm, swap at count 8, exactly one stretched strobe
    gaps_seen  = 0;
    gap_window = 1'b1;
    @(negedge core_clk);
    epoch_request = 1'b1;
    wait_lane_active(4'hF);
    wait_core_cycles(120);
    gap_window = 1'b0;
    if (gaps_seen != 1) begin
      $sformat(message, "phase acquisition: %0d three-cycle gaps in beam_valid, expected exactly one", gaps_seen);
      report_error;
    end else
      $display("phase acquisition: one three-cycle gap at the swap, then every second cycle");
    cfg_check_reg(REG_SWAP_CTRL, 32'd0, 32'hFFFF_FFFF);
    cfg_check_reg(REG_STATUS, SWAPPED | EPOCH_SEEN, SWAPPED | EPOCH_SEEN);

    // once live, valids on the new sampling cycles raise no status
    wait_core_cycles(WARM_UP_CYCLES + 200);
    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    wait_core_cycles(200);
    cfg_check_reg(REG_STATUS, 32'd0, 32'h0000_FFFF);

    // one impulse per lane, delay 0 and phase 0
    drive_mode = DRIVE_IMPULSE;
    wait_core_cycles(60);
    for (lane = 0; lane < 4; lane = lane + 1) begin
      nonzero_outputs   = 0;
      impulse_out_cycle = -1;
      impulse_cycle     = -1;
      impulse_lane      = lane;
      impulse_request   = 1'b1;
      wait_core_cycles(60);
      if (impulse_cycle < 0 || impulse_out_cycle < 0) begin
        $sformat(message, "lane %0d: no output for its impulse", lane);
        report_error;
      end else begin
        $display("lane %0d latency %0d cycles", lane, impulse_out_cycle - impulse_cycle);
        if (impulse_out_cycle - impulse_cycle != LATENCY || impulse_out_value !== {IMPULSE_Q, IMPULSE_I}
            || nonzero_outputs != 1) begin
          $sformat(message, "lane %0d impulse: %0d non-zero outputs, first %0d cycles on (i %0d q %0d), expected one at %0d (i %0d q %0d)",
                   lane, nonzero_outputs, impulse_out_cycle - impulse_cycle, $signed(impulse_out_value[15:0]),
                   $signed(impulse_out_value[31:16]), LATENCY, $signed(IMPULSE_I), $signed(IMPULSE_Q));
          report_error;
        end
      end
    end
    impulse_cycle = -1;
  end
endtask

// ===========================================================================
// Resets
// ===========================================================================
// One transfer under test, with a reset of the given kind asserted offset
// cycles plus part of a cycle after its request. The first half of a cycle
// ends before the next rising edge, so offset 0 in the first half catches
// the request before the port has registered it.
task reset_scenario;
  input integer kind;
  input integer offset;
  input integer late_half;
  reg   [7:0]   address;
  reg   [7:0]   other_address;
  reg   [31:0]  old_value;
  reg   [31:0]  new_value;
  reg   [31:0]  other_value;
  reg   [31:0]  data;
  real          delay_ns;
  real          release_ns;
  integer       hold;
  integer       raise_cycle;
  integer       drop_cycle;
  integer       phase;
  integer       state;
  integer       rises_start;
  integer       rises_end;
  integer       rises_hidden;
  integer       expected_rises;
  reg           asserted;
  reg           released;
  reg           drop_clean;
  reg           first_raised;
  reg           accepted;
  begin
    address       = full_reg({$random(seed)} % 24);
    other_address = address;
    while (other_address == address)
      other_address = full_reg({$random(seed)} % 24);
    old_value   = $random(seed);
    new_value   = $random(seed);
    other_value = $random(seed);
    if (new_value == old_value || new_value == 32'd0)
      new_value = ~old_value;
    hold = late_half ? 0 : 2;
    cfg_write_reg(address, old_value);

    // request under test
    @(negedge cfg_clk);
    delay_ns     = 40.0 * offset + (late_half ? 21.0 : 1.0) + ({$random(seed)} % 170) * 0.1;
    asserted     = 1'b0;
    released     = 1'b0;
    first_raised = 1'b0;
    drop_clean   = 1'b0;
    state        = 0;
    rises_start  = ack_rises;
    rises_end    = -1;
    cfg_addr     = address;
    cfg_write    = 1'b1;
    cfg_wdata    = new_value;
    cfg_req      = 1'b1;
    raise_cycle  = cfg_cycle;

    fork
      begin : reset_side
        #(delay_ns);
        if (cfg_req && !cfg_ack)
          phase = (cfg_cycle == raise_cycle) ? PHASE_UNSEEN : PHASE_REQUEST;
        else if (cfg_req)
          phase = PHASE_ACKED;
        else if (cfg_ack)
          phase = PHASE_RELEASED;
        else
          phase = PHASE_IDLE;
        // an ack that rose since the last falling edge and is cleared at
        // once by a cfg reset never reaches the monitor
        rises_hidden = ((kind & RESET_CFG) && cfg_ack && !ack_before) ? 1 : 0;
        asserted = 1'b1;
        if (kind & RESET_CORE)
          core_rst_n = 1'b0;
        if (kind & RESET_CFG)
          cfg_rst_n = 1'b0;
        #0.1;
        if ((kind & RESET_CFG) && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)) begin
          $sformat(message, "cfg_ack %b cfg_rdata %h right after cfg reset, both must fall at once", cfg_ack, cfg_rdata);
          report_error;
        end
        #(RESET_NS - 0.1);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        release_ns = $realtime;
        released   = 1'b1;

        // access in the first cycle after the reset, if the port is free
        @(negedge cfg_clk);
        if (state == 2 && !cfg_ack) begin
          rises_end    = ack_rises;
          first_raised = 1'b1;
          cfg_addr     = other_address;
          cfg_write    = 1'b1;
          cfg_wdata    = other_value;
          cfg_req      = 1'b1;
          first_hits[kind] = first_hits[kind] + 1;
        end
      end
      begin : master_side
        while (state != 2 || !released) begin
          @(negedge cfg_clk);
          if (cfg_cycle - raise_cycle > 200) begin
            $sformat(message, "reset kind %0d offset %0d: transfer under test did not end", kind, offset);
            fail_now;
          end
          if (state == 0) begin
            if (!cfg_rst_n) begin
              cfg_req    = 1'b0;
              drop_clean = 1'b0;
              state      = 1;
            end else if (cfg_ack) begin
              if (hold == 0) begin
                cfg_req    = 1'b0;
                cfg_wdata  = $random(seed);
                drop_cycle = cfg_cycle;
                drop_clean = !asserted || (released && $realtime - release_ns > ACK_GRACE_NS);
                state      = 1;
              end else
                hold = hold - 1;
            end
          end else if (state == 1) begin
            if (!cfg_ack) begin
              if (drop_clean && cfg_cycle - drop_cycle > 2) begin
                $sformat(message, "reset kind %0d offset %0d: cfg_ack fell %0d cycles after cfg_req",
                         kind, offset, cfg_cycle - drop_cycle);
                report_error;
              end
              state = 2;
            end
          end
        end
      end
    join
    if (kind & RESET_CORE)
      shadow_reset;

    // finish the first-cycle access
    if (first_raised) begin
      cfg_transfer_rest(other_address);
      shadow[other_address] = other_value;
    end else
      rises_end = ack_rises;

    expected_rises = (phase >= PHASE_ACKED || kind == RESET_CORE) ? 1 : 0;
    if (rises_end - rises_start + rises_hidden != expected_rises) begin
      $sformat(message, "reset kind %0d in phase %0d: %0d acknowledges for the transfer, expected %0d",
               kind, phase, rises_end - rises_start + rises_hidden, expected_rises);
      report_error;
    end

    // register under test, either listed outcome
    cfg_read_reg(address, data);
    case (kind)
      RESET_CORE: accepted = (phase == PHASE_UNSEEN)  ? data == new_value
                           : (phase == PHASE_REQUEST) ? (data == new_value || data == 32'd0)
                           :                            data == 32'd0;
      RESET_CFG:  accepted = (phase == PHASE_UNSEEN)  ? data == old_value
                           : (phase == PHASE_REQUEST) ? (data == new_value || data == old_value)
                           :                            data == new_value;
      default:    accepted = data == 32'd0;
    endcase
    if (!accepted) begin
      $sformat(message, "reset kind %0d in phase %0d at offset %0d: register %h reads %h (before %h, written %h)",
               kind, phase, offset, address, data, old_value, new_value);
      report_error;
    end
    shadow[address] = data;
    if (first_raised)
      cfg_check_reg(other_address, other_value, 32'hFFFF_FFFF);

    // rest of the register file: kept by a cfg reset, cleared by a core reset
    check_rw_sample(3);
    cfg_check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    phase_hits[5 * kind + phase] = phase_hits[5 * kind + phase] + 1;
    if (kind & RESET_CORE)
      randomize_state;
  end
endtask

// Completes a transfer whose request is already up, with no timing bounds.
task cfg_transfer_rest;
  input [7:0] address;
  integer     start;
  begin
    start = cfg_cycle;
    while (!cfg_ack && cfg_cycle - start < ACK_TIMEOUT)
      @(negedge cfg_clk);
    if (!cfg_ack) begin
      $sformat(message, "no cfg_ack for the request to %h raised in the first cycle after reset", address);
      fail_now;
    end
    cfg_req = 1'b0;
    start   = cfg_cycle;
    while (cfg_ack && cfg_cycle - start < ACK_TIMEOUT)
      @(negedge cfg_clk);
    if (cfg_ack) begin
      $sformat(message, "cfg_ack stuck high after the first access after reset");
      fail_now;
    end
  end
endtask

// A request raised while the reset is asserted must not be acknowledged.
// Behind a core reset it is held and performed afterwards, behind a cfg
// reset the request is gone before the reset ends.
task reset_with_request;
  input integer kind;
  reg   [7:0]   address;
  reg   [31:0]  old_value;
  reg   [31:0]  new_value;
  reg   [31:0]  data;
  real          assert_ns;
  integer       rises_start;
  integer       n;
  begin
    address   = full_reg({$random(seed)} % 24);
    old_value = $random(seed);
    new_value = ~old_value;
    cfg_write_reg(address, old_value);

    @(negedge cfg_clk);
    #(1.0 + ({$random(seed)} % 300) * 0.1);
    if (kind & RESET_CORE)
      core_rst_n = 1'b0;
    if (kind & RESET_CFG)
      cfg_rst_n = 1'b0;
    assert_ns = $realtime;

    @(negedge cfg_clk);
    rises_start = ack_rises;
    cfg_addr    = address;
    cfg_write   = 1'b1;
    cfg_wdata   = new_value;
    cfg_req     = 1'b1;
    if (kind & RESET_CFG) begin
      while ($realtime + 40.0 < assert_ns + RESET_NS)
        @(negedge cfg_clk);
      cfg_req = 1'b0;
    end
    #(assert_ns + RESET_NS - $realtime);
    if (ack_rises != rises_start) begin
      $sformat(message, "reset kind %0d: a request raised in reset was acknowledged in reset", kind);
      report_error;
    end
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    if (kind == RESET_CORE) begin
      @(negedge cfg_clk);
      cfg_transfer_rest(address);
      data = new_value;
    end else begin
      for (n = 0; n < 12; n = n + 1)
        @(negedge cfg_clk);
      data = (kind == RESET_CFG) ? old_value : 32'd0;
    end
    if (kind & RESET_CORE)
      shadow_reset;
    shadow[address] = data;
    cfg_check_reg(address, data, 32'hFFFF_FFFF);
    check_rw_sample(2);
    if (kind & RESET_CORE)
      randomize_state;
  end
endtask

task run_resets;
  integer kind;
  integer offset;
  integer half;
  integer phase;
  integer extra;
  integer missing;
  begin
    watchdog_cycles = 400000;
    drive_mode    = DRIVE_RANDOM;
    follow_strobe = 1'b1;
    sparse_valid  = 1'b1;
    random_epoch  = 1'b1;
    start_reset;
    wait_beam;
    check_register_map;
    randomize_state;

    for (kind = RESET_CORE; kind <= RESET_BOTH; kind = kind + 1) begin
      for (half = 0; half < 2; half = half + 1)
        for (offset = 0; offset < 16; offset = offset + 1)
          reset_scenario(kind, offset, half);
      reset_with_request(kind);

      // every phase of a transfer, with random offsets for what is left
      extra   = 0;
      missing = 1;
      while (missing && extra < 40) begin
        missing = 0;
        for (phase = PHASE_UNSEEN; phase <= PHASE_IDLE; phase = phase + 1)
          if (phase_hits[5 * kind + phase] == 0)
            missing = 1;
        if (missing) begin
          reset_scenario(kind, {$random(seed)} % 14, {$random(seed)} % 2);
          extra = extra + 1;
        end
      end
      for (phase = PHASE_UNSEEN; phase <= PHASE_IDLE; phase = phase + 1)
        if (phase_hits[5 * kind + phase] == 0) begin
          $sformat(message, "reset kind %0d never met a transfer in phase %0d", kind, phase);
          report_error;
        end
      if (first_hits[kind] == 0) begin
        $sformat(message, "reset kind %0d: no access in the first cycle after the reset", kind);
        report_error;
      end
      $display("resets kind %0d: phases %0d %0d %0d %0d %0d, %0d first-cycle accesses", kind,
               phase_hits[5 * kind], phase_hits[5 * kind + 1], phase_hits[5 * kind + 2],
               phase_hits[5 * kind + 3], phase_hits[5 * kind + 4], first_hits[kind]);
    end
  end
endtask

// ===========================================================================
// Memory BIST
// ===========================================================================
task bist_access;
  input        write;
  input        read;
  input [2:0]  bank;
  input [8:0]  address;
  input [15:0] data;
  input [15:0] mask;
  integer      slot;
  reg   [15:0] merged;
  begin
    @(negedge core_clk);
    bist_en   = 1'b1;
    bist_wen  = write;
    bist_ren  = read;
    bist_bank = bank;
    bist_addr = address;
    bist_din  = data;
    bist_bm   = mask;
    merged    = (bist_model[{bank, address}] & ~mask) | (data & mask);
    if (read) begin
      slot = (core_cycle + 6) % 16;
      bist_expect_valid[slot] = 1'b1;
      bist_expect_value[slot] = write ? merged : bist_model[{bank, address}];
      bist_expect_mask[slot]  = write ? (bist_known[{bank, address}] | mask) : bist_known[{bank, address}];
      bist_expect_cycle[slot] = core_cycle;
      bist_expect_word[slot]  = {bank, address};
    end
    if (write) begin
      bist_model[{bank, address}] = merged;
      bist_known[{bank, address}] = bist_known[{bank, address}] | mask;
    end
  end
endtask

task bist_idle;
  input integer cycles;
  input         enable;
  integer       n;
  begin
    for (n = 0; n < cycles; n = n + 1) begin
      @(negedge core_clk);
      bist_en   = enable;
      bist_wen  = 1'b0;
      bist_ren  = 1'b0;
      bist_bank = $random(seed);
      bist_addr = $random(seed);
      bist_din  = $random(seed);
      bist_bm   = $random(seed);
    end
  end
endtask

task bist_quiet;
  begin
    @(negedge core_clk);
    bist_en   = 1'b0;
    bist_wen  = 1'b0;
    bist_ren  = 1'b0;
    bist_bank = 3'd0;
    bist_addr = 9'd0;
    bist_din  = 16'd0;
    bist_bm   = 16'd0;
  end
endtask

function [8:0] bist_word;
  input integer index;
  begin
    case (index)
      0:       bist_word = 9'h000;
      1:       bist_word = 9'h1FF;
      2:       bist_word = 9'h155;
      3:       bist_word = 9'h0AA;
      default: bist_word = (index < 13) ? (9'd1 << (index - 4)) : (9'h0F0 ^ (index * 37));
    endcase
  end
endfunction

// Pattern with bank and word in it, so no two words read alike.
function [15:0] bist_pattern;
  input [2:0] bank;
  input [8:0] address;
  begin
    bist_pattern = {bank, address, 4'hA ^ {1'b0, bank}};
  end
endfunction

task bist_patterns;
  integer bank;
  integer n;
  begin
    // full words, then back-to-back and spaced reads
    for (n = 0; n < 16; n = n + 1)
      for (bank = 0; bank < 8; bank = bank + 1)
        bist_access(1'b1, 1'b0, bank, bist_word(n), bist_pattern(bank, bist_word(n)), 16'hFFFF);
    for (bank = 0; bank < 8; bank = bank + 1)
      for (n = 0; n < 16; n = n + 1) begin
        bist_access(1'b0, 1'b1, bank, bist_word(n), $random(seed), $random(seed));
        if (n % 4 == 3)
          bist_idle({$random(seed)} % 4, 1'b1);
      end

    // masked writes, read back later
    for (n = 0; n < 16; n = n + 1)
      for (bank = 0; bank < 8; bank = bank + 1)
        bist_access(1'b1, 1'b0, 7 - bank, bist_word(n), ~bist_pattern(7 - bank, bist_word(n)), $random(seed));
    for (n = 0; n < 16; n = n + 1)
      for (bank = 0; bank < 8; bank = bank + 1)
        bist_access(1'b0, 1'b1, bank, bist_word(n), $random(seed), $random(seed));

    // write and read in one request returns the written word
    for (n = 0; n < 8; n = n + 1)
      bist_access(1'b1, 1'b1, n, bist_word(n + 4), $random(seed), $random(seed));
    bist_idle(8, 1'b1);

    // requests without bist_en access nothing
    @(negedge core_clk);
    bist_en  = 1'b0;
    bist_wen = 1'b1;
    bist_ren = 1'b1;
    bist_bank = 3'd2;
    bist_addr = bist_word(0);
    bist_din  = 16'hDEAD;
    bist_bm   = 16'hFFFF;
    bist_idle(8, 1'b0);
    bist_access(1'b0, 1'b1, 3'd2, bist_word(0), 16'd0, 16'd0);
    bist_idle(8, 1'b1);
  end
endtask

// Four lanes at delay 0 are enabled after a core reset by a swap at T, and
// BIST is last enabled in the window decision of output T + last. BIST leaves
// the windows empty, so the first live output T + 1,024 reloads, and sets
// RELOAD, only if it is the first output after BIST.
task bist_warm_up_end;
  input integer last;
  input [15:0]  expected;
  integer       lane;
  integer       swap_count;
  integer       decision_cycle;
  begin
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core_cycles(20);
    core_rst_n = 1'b1;
    wait_beam;
    shadow_reset;

    for (lane = 0; lane < 4; lane = lane + 1)
      cfg_write_reg(lane_reg(lane, LANE_CTRL), {16'd0, 8'd64 + 8'd32 * lane, 8'd1});
    swap_count = beam_index + 200;
    cfg_write_reg(REG_SWAP_TIME_LO, swap_count);
    cfg_write_reg(REG_SWAP_TIME_HI, 32'd0);
    cfg_write_reg(REG_SWAP_CTRL, 32'd1);
    wait_lane_active(4'hF);

    // Output m leaves 2 (m - n) cycles after output n and 23 after its sample,
    // and its window decision takes cycles 5 and 6. The registered bist_en
    // covers that decision and none of the next output's.
    decision_cycle = beam_index_cycle + 2 * (swap_count + last - (beam_index - 1)) - LATENCY + 5;
    while (core_cycle < decision_cycle - 8)
      @(negedge core_clk);
    bist_en = 1'b1;
    while (core_cycle < decision_cycle + 1)
      @(negedge core_clk);
    bist_en = 1'b0;

    // status of the first live outputs
    while (beam_index < swap_count + 1040)
      @(negedge core_clk);
    cfg_check_reg(REG_STATUS, {16'd0, expected}, 32'h0000_FFFF);
    $display("bist: last BIST output T + %0d, STATUS[15:0] %h expected", last, expected);
  end
endtask

task run_bist;
  integer bank;
  integer n;
  integer t_off;
  integer seen;
  integer swap_count;
  begin
    watchdog_cycles = 60000;
    drive_mode    = DRIVE_RANDOM;
    follow_strobe = 1'b1;
    sparse_valid  = 1'b0;
    random_epoch  = 1'b0;
    start_reset;
    wait_beam;
    wait_core_cycles(8);
    for (n = 0; n < 4096; n = n + 1)
      bist_known[n] = 16'd0;

    // every lane disabled after reset
    cfg_check_reg(REG_LANE_ACTIVE, 32'd0, 32'hFFFF_FFFF);
    zero_window = 1'b1;
    bist_patterns;
    bist_quiet;

    // disabled lanes leave their banks alone, however long the traffic
    wait_core_cycles(WARM_UP_CYCLES + 100);
    for (bank = 0; bank < 8; bank = bank + 1)
      for (n = 0; n < 16; n = n + 1)
        bist_access(1'b0, 1'b1, bank, bist_word(n), 16'd0, 16'd0);
    bist_idle(8, 1'b1);

    // Reads with bist_en high in the request cycle alone. The lane clock
    // must run on after bist_en falls until the read has returned.
    for (bank = 0; bank < 8; bank = bank + 1) begin
      bist_access(1'b0, 1'b1, bank, bist_word(bank + 4), 16'd0, 16'd0);
      bist_quiet;
      wait_core_cycles(8);
    end
    wait_core_cycles(40);
    zero_window = 1'b0;
    $display("bist: %0d reads checked on eight banks with every lane disabled", bist_reads);

    // BIST requests during a core reset write nothing
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (n = 0; n < 19; n = n + 1) begin
      @(negedge core_clk);
      bist_en   = 1'b1;
      bist_wen  = 1'b1;
      bist_ren  = 1'b1;
      bist_bank = 3'd5;
      bist_addr = bist_word(3);
      bist_din  = ~bist_model[{3'd5, bist_word(3)}];
      bist_bm   = 16'hFFFF;
    end
    bist_quiet;
    core_rst_n = 1'b1;
    wait_beam;
    shadow_reset;
    bist_access(1'b0, 1'b1, 3'd5, bist_word(3), 16'd0, 16'd0);
    bist_idle(8, 1'b1);
    bist_quiet;

    // The swap time comes from the outputs counted since the reset, with no
    // epoch and no COUNT read, so it holds only if the first strobe has count 0.
    drive_mode = DRIVE_CONSTANT;
    for (bank = 0; bank < 4; bank = bank + 1)
      cfg_write_reg(lane_reg(bank, LANE_CTRL), {16'd0, 8'd64 + 8'd32 * bank, 8'd1});
    swap_count     = beam_index + 200;
    constant_first = swap_count + WARM_UP_CYCLES / 2;
    constant_value = constant_beam(64, 32);
    cfg_write_reg(REG_SWAP_TIME_LO, swap_count);
    cfg_write_reg(REG_SWAP_TIME_HI, 32'd0);
    cfg_write_reg(REG_SWAP_CTRL, 32'd1);
    wait_lane_active(4'hF);
    while (beam_index < constant_first + 100)
      @(negedge core_clk);
    $display("bist: swap at count %0d, constant beam (i %0d q %0d) from output %0d on", swap_count,
             $signed(constant_value[15:0]), $signed(constant_value[31:16]), constant_first);

    // every word of a lane's banks holds that lane's constant
    constant_first = -1;
    for (bank = 0; bank < 8; bank = bank + 1)
      for (n = 0; n < 16; n = n + 1) begin
        bist_model[{bank[2:0], bist_word(n)}] = {CONSTANT_Q[8*(bank/2) +: 8], CONSTANT_I[8*(bank/2) +: 8]};
        bist_known[{bank[2:0], bist_word(n)}] = 16'hFFFF;
      end
    for (n = 0; n < 16; n = n + 1)
      for (bank = 0; bank < 8; bank = bank + 1)
        bist_access(1'b0, 1'b1, bank, bist_word(n), 16'd0, 16'd0);

    // live lanes go silent for BIST and for 1,024 strobes after it
    bist_idle(1, 1'b1);
    for (n = 0; n < 40; n = n + 1)
      bist_access(1'b1, 1'b0, n % 8, 9'h100 + n, $random(seed), 16'hFFFF);
    zero_window = 1'b1;
    for (n = 0; n < 40; n = n + 1)
      bist_access(1'b0, 1'b1, n % 8, 9'h100 + n, 16'd0, 16'd0);
    bist_idle(20, 1'b1);
    bist_quiet;
    t_off = core_cycle;
    while (core_cycle < t_off + WARM_UP_CYCLES)
      @(negedge core_clk);
    zero_window = 1'b0;
    seen = nonzero_outputs;
    wait_core_cycles(200);
    if (nonzero_outputs == seen) begin
      $sformat(message, "bist: beam still zero %0d cycles after BIST ended", core_cycle - t_off);
      report_error;
    end
    $display("bist: beam zero during BIST and 1,024 strobes after, %0d reads checked", bist_reads);

    // BIST up to the last warm-up output, then up to the one before
    zero_window = 1'b1;
    bist_warm_up_end(1023, 16'hF000);
    bist_warm_up_end(1022, 16'h0000);
    zero_window = 1'b0;
  end
endtask

// ===========================================================================
// Beam saturation in exact core cycles
// ===========================================================================
// pulse.hex: lane control and phase words, background and the two pulses
// (I and Q clipped) on ant_i and ant_q, their beams, then the STATUS access
// table, each entry {write, bit 20 after, cycle after the pulse's beam_valid}.
task check_pulse;
  reg [31:0] expected;
  begin
    if (pulse_watch && core_rst_n) begin
      if (core_cycle == pulse_out_cycle && !beam_valid) begin
        $sformat(message, "pulse output missing at cycle %0d", core_cycle);
        report_error;
      end
      if (beam_valid) begin
        expected = (core_cycle == pulse_out_cycle) ? pulse_mem[9 + pulse_kind] : pulse_mem[8];
        if ({beam_q, beam_i} !== expected) begin
          $sformat(message, "beam at cycle %0d: expected i %0d q %0d, got i %0d q %0d", core_cycle,
                   $signed(expected[15:0]), $signed(expected[31:16]), $signed(beam_i), $signed(beam_q));
          report_error;
        end
        if (core_cycle == pulse_out_cycle)
          pulses_checked = pulses_checked + 1;
      end
    end
  end
endtask

// first core cycle that begins after the given time
function integer core_edge_after;
  input real at_ns;
  begin
    core_edge_after = core_cycle + $rtoi($floor((at_ns - core_edge_ns) / core_period_ns)) + 1;
  end
endfunction

// The core performs a request timing_edges cycles after the first core edge
// that follows the cfg_clk rising edge timing_stage edges after the one that
// takes cfg_req. Both numbers are found from reads that meet pulses at many
// clock phases, using only that a read in the event's cycle returns the
// value before it and a read one cycle later the value after it.
function integer access_cycle;
  input real    raise_ns;
  input integer stage;
  input integer edges;
  begin
    access_cycle = core_edge_after(raise_ns + CFG_HALF_NS + 2.0 * CFG_HALF_NS * stage) + edges;
  end
endfunction

task pulse_settle;
  begin
    while (core_cycle <= pulse_out_cycle + 2)
      @(negedge core_clk);
  end
endtask

task pulse_now;
  begin
    pulse_cycle = core_cycle + 2;
    if (pulse_cycle % 2 != valid_parity)
      pulse_cycle = pulse_cycle + 1;
    pulse_out_cycle = pulse_cycle + LATENCY;
    pulse_settle;
  end
endtask

// One STATUS access raised a whole number of cfg_clk cycles from now, at
// least six, and a pulse whose beam_valid cycle is the access cycle minus
// offset. Before the timing is known, offset is counted from the first core
// edge after the request is taken.
task pulse_access;
  input         write;
  input integer offset;
  output [31:0] read_data;
  integer       wait_cycles;
  integer       target;
  integer       stage;
  integer       edges;
  integer       n;
  real          raise_ns;
  reg   [31:0]  data;
  begin
    wait_cycles = 6;
    target      = -1;
    while (target < 0 && wait_cycles < 12) begin
      raise_ns = $realtime + 2.0 * CFG_HALF_NS * wait_cycles;
      if (timing_stage >= 0)
        target = access_cycle(raise_ns, timing_stage, timing_edges) - offset;
      else
        target = core_edge_after(raise_ns + CFG_HALF_NS) + offset;
      if ((target - LATENCY) % 2 != valid_parity)
        target = -1;
      if (target < 0)
        wait_cycles = wait_cycles + 1;
    end
    if (target < 0) begin
      $sformat(message, "no cfg_clk edge gives a pulse in a sampling cycle");
      fail_now;
    end
    pulse_cycle     = target - LATENCY;
    pulse_out_cycle = target;
    for (n = 0; n < wait_cycles; n = n + 1)
      @(negedge cfg_clk);
    cfg_transfer(write, REG_STATUS, write ? SATURATED : 32'd0, 1'b1, data);
    read_data = data;

    // every timing still possible must agree with a read's outcome
    if (!write && timing_stage < 0)
      for (stage = 0; stage < 4; stage = stage + 1)
        for (edges = 0; edges < 11; edges = edges + 1)
          if ((access_cycle(raise_ns, stage, edges) > target) != data[20])
            timing_fit[11 * stage + edges] = 1'b0;
    pulse_settle;
  end
endtask

task find_access_timing;
  integer    round;
  integer    offset;
  integer    stage;
  integer    edges;
  integer    fits;
  reg [31:0] data;
  begin
    timing_fit = {44{1'b1}};
    for (round = 0; round < 2; round = round + 1)
      for (offset = 0; offset < 18; offset = offset + 1) begin
        pulse_kind = offset % 2;
        cfg_write_reg(REG_STATUS, SATURATED);
        pulse_access(1'b0, offset, data);
      end
    fits = 0;
    for (stage = 0; stage < 4; stage = stage + 1)
      for (edges = 0; edges < 11; edges = edges + 1)
        if (timing_fit[11 * stage + edges]) begin
          fits         = fits + 1;
          timing_stage = stage;
          timing_edges = edges;
        end
    if (fits != 1) begin
      $sformat(message, "access timing: %0d timings fit the reads, expected exactly one", fits);
      fail_now;
    end
    $display("saturation: access %0d core cycles after the first core edge past cfg_clk edge %0d of the request",
             timing_edges, timing_stage + 1);
  end
endtask

task run_saturation_cycles;
  reg [8*96-1:0] path;
  integer        lane;
  integer        swap_count;
  integer        entry;
  integer        kind;
  reg   [31:0]   data;
  reg   [31:0]   line;
  begin
    $sformat(path, "%0s/saturation/pulse.hex", case_folder);
    require_file(path);
    $readmemh(path, pulse_mem);
    watchdog_cycles = core_cycle + 60000;
    drive_mode    = DRIVE_PULSE;
    follow_strobe = 1'b1;
    sparse_valid  = 1'b0;
    random_epoch  = 1'b0;
    start_reset;
    wait_beam;
    wait_core_cycles(8);

    // four live lanes at delay 0 and a quarter turn
    for (lane = 0; lane < 4; lane = lane + 1) begin
      cfg_write_reg(lane_reg(lane, 4'h6), pulse_mem[1]);
      cfg_write_reg(lane_reg(lane, LANE_CTRL), pulse_mem[0]);
    end
    swap_count = beam_index + 200;
    cfg_write_reg(REG_SWAP_TIME_LO, swap_count);
    cfg_write_reg(REG_SWAP_TIME_HI, 32'd0);
    cfg_write_reg(REG_SWAP_CTRL, 32'd1);
    wait_lane_active(4'hF);
    while (beam_index < swap_count + WARM_UP_CYCLES / 2 + 8)
      @(negedge core_clk);
    pulse_watch = 1'b1;
    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    cfg_check_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF);

    find_access_timing;

    // each access of the table, with I and with Q clipped
    for (kind = 0; kind < 2; kind = kind + 1)
      for (entry = 0; entry < pulse_mem[11]; entry = entry + 1) begin
        line       = pulse_mem[12 + entry];
        pulse_kind = kind;
        cfg_write_reg(REG_STATUS, SATURATED);
        pulse_access(line[8], line[3:0], data);
        if (!line[8] && data[20] !== line[4]) begin
          $sformat(message, "STATUS read %0d cycles after a saturated output: bit 20 is %b, expected %b",
                   line[3:0], data[20], line[4]);
          report_error;
        end
        if (line[8])
          cfg_check_reg(REG_STATUS, {11'd0, line[4], 20'd0}, SATURATED);
      end
    $display("saturation: %0d table accesses at exact cycles, %0d pulses checked", 2 * pulse_mem[11], pulses_checked);

    // a clear after the input stops
    pulse_kind = 1;
    pulse_now;
    pulse_watch = 1'b0;
    drive_mode  = DRIVE_QUIET;
    wait_core_cycles(100);
    cfg_check_reg(REG_STATUS, SATURATED, SATURATED);
    cfg_write_reg(REG_STATUS, SATURATED);
    cfg_check_reg(REG_STATUS, 32'd0, SATURATED);
    drive_mode = DRIVE_PULSE;

    // cfg_rst_n alone keeps the bit
    pulse_kind = 0;
    pulse_now;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    cfg_rst_n = 1'b1;
    cfg_check_reg(REG_STATUS, SATURATED, SATURATED);

    // core_rst_n alone in mid-traffic clears it
    pulse_train = 1'b1;
    wait_core_cycles(64);
    cfg_check_reg(REG_STATUS, SATURATED, SATURATED);
    #(({$random(seed)} % 870) * 0.01);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    shadow_reset;
    wait_beam;
    wait_core_cycles(100);
    cfg_check_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF);
    pulse_train = 1'b0;
  end
endtask

// ===========================================================================
// Main
// ===========================================================================
initial begin
  core_rst_n      = 1'b1;
  cfg_rst_n       = 1'b1;
  ant_i           = 32'd0;
  ant_q           = 32'd0;
  ant_valid       = 4'd0;
  epoch           = 1'b0;
  cfg_req         = 1'b0;
  cfg_write       = 1'b0;
  cfg_addr        = 8'd0;
  cfg_wdata       = 32'd0;
  scan_en         = 1'b0;
  scan_mode       = 1'b0;
  scan_in         = 10'd0;
  bist_en         = 1'b0;
  bist_bank       = 3'd0;
  bist_addr       = 9'd0;
  bist_din        = 16'd0;
  bist_bm         = 16'd0;
  bist_wen        = 1'b0;
  bist_ren        = 1'b0;

  error_count     = 0;
  first_error     = 0;
  finished        = 1'b0;
  watchdog_cycles = 0;
  core_cycle      = 0;
  release_cycle   = -1;
  release_edge    = -2;
  last_valid_cycle = -1;
  valid_total     = 0;
  core_held       = 1'b0;
  cadence_lost    = 1'b0;
  core_assert_ns  = 0.0;
  cfg_held        = 1'b0;
  gap_window      = 1'b0;
  gaps_seen       = 0;
  drive_mode      = DRIVE_QUIET;
  follow_strobe   = 1'b1;
  parity_known    = 1'b0;
  valid_parity    = 1'b0;
  sparse_valid    = 1'b0;
  random_epoch    = 1'b0;
  epoch_request   = 1'b0;
  epoch_cycle     = -1;
  impulse_request = 1'b0;
  impulse_lane    = 0;
  impulse_cycle   = -1;
  zero_window     = 1'b0;
  nonzero_outputs = 0;
  impulse_out_cycle = -1;
  impulse_out_value = 32'd0;
  beam_index      = 0;
  beam_index_cycle = -1;
  constant_first  = -1;
  constant_value  = 32'd0;
  sample_count    = 0;
  transfer_count  = 0;
  vector_start    = -1;
  captured_index  = -1;
  checked_outputs = 0;
  first_check_cycle = -1;
  last_check_cycle  = -1;
  throughput_valids = 0;
  first_nonzero_cycle = -1;
  outputs_done    = 1'b0;
  cfg_cycle       = 0;
  req_at_edge     = 1'b0;
  ack_before      = 1'b0;
  cfg_reset_seen  = 1'b0;
  ack_rises       = 0;
  last_read       = 32'd0;
  last_read_known = 1'b0;
  due_armed       = 1'b0;
  due_index       = 0;
  due_cycle       = -1;
  bist_hold       = 16'd0;
  bist_reads      = 0;
  pulse_cycle     = -1;
  pulse_out_cycle = -1;
  pulse_kind      = 0;
  pulse_watch     = 1'b0;
  pulse_train     = 1'b0;
  pulses_checked  = 0;
  core_edge_ns    = 0.0;
  timing_fit      = {44{1'b1}};
  timing_stage    = -1;
  timing_edges    = -1;
  for (i = 0; i < 16; i = i + 1)
    bist_expect_valid[i] = 1'b0;
  for (i = 0; i < 20; i = i + 1)
    phase_hits[i] = 0;
  for (i = 0; i < 4; i = i + 1)
    first_hits[i] = 0;
  shadow_reset;

  test_name = "workload";
  if ($value$plusargs("test=%s", test_name)) begin end
  case_folder = "build/eco/src/tests/cases";
  if ($value$plusargs("cases=%s", case_folder)) begin end
  seed = 1;
  if ($value$plusargs("seed=%d", seed)) begin end

  // reset edge at 1 ns, so every flop sees it asserted
  #1.0;
  if (test_name == "workload" || test_name == "half" || test_name == "idle" || test_name == "stow"
      || test_name == "swaps" || test_name == "delay" || test_name == "bounds" || test_name == "random") begin
    run_vectors;
  end else if (test_name == "phase") begin
    run_vectors;
    run_phase_acquisition;
  end else if (test_name == "resets") begin
    run_resets;
  end else if (test_name == "bist") begin
    run_bist;
  end else if (test_name == "saturation") begin
    run_vectors;
    run_saturation_cycles;
  end else begin
    $sformat(message, "unknown test %0s", test_name);
    report_error;
  end
  finish_run;
end

endmodule

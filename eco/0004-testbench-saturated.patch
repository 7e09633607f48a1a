Release 1.2, testbench: saturation run

+test=saturation runs the saturation vectors bit-exact against the model,
then the cycle-exact part on four live lanes at delay 0: single-sample
pulses that clip I or Q, and STATUS accesses placed in exact core cycles
around their beam_valid cycle (a clearing write in that cycle and in each
of the three after it, reads in that cycle and the next), a clear after the
input stops, cfg_rst_n alone (bit kept) and core_rst_n alone in mid-traffic
(bit cleared). The core cycle of an access is found from the port: reads
meeting pulses at many clock phases leave exactly one fit of the cfg_clk
edge that carries the request and the core cycles after it.

Bit 69 of a stim.hex word drives bist_en in cycles 5 and 6 of that sample.
The default case folder is the patched copy's, build/eco/src/tests/cases.
Every released run is unchanged; no STATUS mask of the bench needed
widening, because none of them can clip while it reads bits 20 and up.

diff --git a/tb/dbr_tb.v b/tb/dbr_tb.v
index 552e16a..ba5bd32 100644
--- a/tb/dbr_tb.v
+++ b/tb/dbr_tb.v
@@ -35,6 +35,7 @@ localparam [3:0]   LANE_CTRL        = 4'hA;
 localparam [31:0]  ID_VALUE         = 32'h4442_5231;
 localparam [31:0]  SWAPPED          = 32'h0001_0000;
 localparam [31:0]  EPOCH_SEEN       = 32'h0008_0000;
+localparam [31:0]  SATURATED        = 32'h0010_0000;
 
 // sample drive modes
 localparam [2:0]   DRIVE_QUIET      = 3'd0;
@@ -42,6 +43,7 @@ localparam [2:0]   DRIVE_VECTOR     = 3'd1;
 localparam [2:0]   DRIVE_RANDOM     = 3'd2;
 localparam [2:0]   DRIVE_IMPULSE    = 3'd3;
 localparam [2:0]   DRIVE_CONSTANT   = 3'd4;
+localparam [2:0]   DRIVE_PULSE      = 3'd5;
 
 // reset kinds, as bit sets
 localparam integer RESET_CORE       = 1;
@@ -222,6 +224,19 @@ integer          bist_reads;
 integer          phase_hits  [0:19];
 integer          first_hits  [0:3];
 
+// saturation pulses and access timing
+reg  [31:0]      pulse_mem [0:31];
+integer          pulse_cycle;
+integer          pulse_out_cycle;
+integer          pulse_kind;
+reg              pulse_watch;
+reg              pulse_train;
+integer          pulses_checked;
+real             core_edge_ns;
+reg  [43:0]      timing_fit;
+integer          timing_stage;
+integer          timing_edges;
+
 integer          i;
 
 // ===========================================================================
@@ -314,7 +329,8 @@ always @(posedge core_clk) begin
   if (drive_mode == DRIVE_VECTOR && vector_start >= 0 && core_cycle >= vector_start
       && (core_cycle - vector_start) % 2 == 0)
     captured_index = (core_cycle - vector_start) / 2;
-  core_cycle = core_cycle + 1;
+  core_cycle   = core_cycle + 1;
+  core_edge_ns = $realtime;
   if (!core_rst_n)
     release_edge = -1;
   else if (release_edge == -1)
@@ -334,6 +350,7 @@ always @(negedge core_clk) begin
   check_vectors;
   watch_beam;
   check_bist_dout;
+  check_pulse;
 end
 
 task check_core_reset;
@@ -410,6 +427,7 @@ task drive_samples;
       DRIVE_RANDOM:   drive_traffic;
       DRIVE_IMPULSE:  drive_traffic;
       DRIVE_CONSTANT: drive_traffic;
+      DRIVE_PULSE:    drive_traffic;
       default: begin
         ant_i     = 32'd0;
         ant_q     = 32'd0;
@@ -430,10 +448,17 @@ task drive_vector;
       ant_q     = 32'd0;
       ant_valid = 4'd0;
       epoch     = 1'b0;
+      bist_en   = 1'b0;
       if (core_rst_n && beam_valid)
         vector_start = core_cycle + 1;
     end else begin
       offset = core_cycle - vector_start;
+
+      // BIST bit of sample n: bist_en in cycles 5 and 6 of n, so the
+      // registered bist_en covers its read staging cycle alone
+      index   = (offset - 5) / 2;
+      bist_en = offset >= 5 && index < sample_count && stim_mem[index][69];
+
       index  = offset / 2;
       word   = (index < sample_count) ? stim_mem[index] : 80'd0;
       if (offset % 2 == 0) begin
@@ -459,6 +484,13 @@ task drive_traffic;
     end else if (drive_mode == DRIVE_CONSTANT) begin
       ant_i = CONSTANT_I;
       ant_q = CONSTANT_Q;
+    end else if (drive_mode == DRIVE_PULSE) begin
+      ant_i = pulse_mem[2];
+      ant_q = pulse_mem[3];
+      if (sampling && (core_cycle == pulse_cycle || (pulse_train && core_cycle % 16 < 2))) begin
+        ant_i = pulse_mem[4 + 2 * pulse_kind];
+        ant_q = pulse_mem[5 + 2 * pulse_kind];
+      end
     end else begin
       ant_i = 32'd0;
       ant_q = 32'd0;
@@ -1000,7 +1032,7 @@ task load_vectors;
       require_file(path);
       $readmemh(path, cfg_mem, 0, transfer_count - 1);
     end
-    if (stim_mem[sample_count - 1][79:76] !== 4'd0 || stim_mem[sample_count - 1][71:69] !== 3'd0) begin
+    if (stim_mem[sample_count - 1][79:76] !== 4'd0 || stim_mem[sample_count - 1][71:70] !== 2'd0) begin
       $sformat(message, "stim.hex of %0s is short or has reserved bits set", test_name);
       fail_now;
     end
@@ -1797,6 +1829,247 @@ task run_bist;
   end
 endtask
 
+// ===========================================================================
+// Beam saturation in exact core cycles
+// ===========================================================================
+// pulse.hex: lane control and phase words, background and the two pulses
+// (I and Q clipped) on ant_i and ant_q, their beams, then the STATUS access
+// table, each entry {write, bit 20 after, cycle after the pulse's beam_valid}.
+task check_pulse;
+  reg [31:0] expected;
+  begin
+    if (pulse_watch && core_rst_n) begin
+      if (core_cycle == pulse_out_cycle && !beam_valid) begin
+        $sformat(message, "pulse output missing at cycle %0d", core_cycle);
+        report_error;
+      end
+      if (beam_valid) begin
+        expected = (core_cycle == pulse_out_cycle) ? pulse_mem[9 + pulse_kind] : pulse_mem[8];
+        if ({beam_q, beam_i} !== expected) begin
+          $sformat(message, "beam at cycle %0d: expected i %0d q %0d, got i %0d q %0d", core_cycle,
+                   $signed(expected[15:0]), $signed(expected[31:16]), $signed(beam_i), $signed(beam_q));
+          report_error;
+        end
+        if (core_cycle == pulse_out_cycle)
+          pulses_checked = pulses_checked + 1;
+      end
+    end
+  end
+endtask
+
+// first core cycle that begins after the given time
+function integer core_edge_after;
+  input real at_ns;
+  begin
+    core_edge_after = core_cycle + $rtoi($floor((at_ns - core_edge_ns) / core_period_ns)) + 1;
+  end
+endfunction
+
+// The core performs a request timing_edges cycles after the first core edge
+// that follows the cfg_clk rising edge timing_stage edges after the one that
+// takes cfg_req. Both numbers are found from reads that meet pulses at many
+// clock phases, using only that a read in the event's cycle returns the
+// value before it and a read one cycle later the value after it.
+function integer access_cycle;
+  input real    raise_ns;
+  input integer stage;
+  input integer edges;
+  begin
+    access_cycle = core_edge_after(raise_ns + CFG_HALF_NS + 2.0 * CFG_HALF_NS * stage) + edges;
+  end
+endfunction
+
+task pulse_settle;
+  begin
+    while (core_cycle <= pulse_out_cycle + 2)
+      @(negedge core_clk);
+  end
+endtask
+
+task pulse_now;
+  begin
+    pulse_cycle = core_cycle + 2;
+    if (pulse_cycle % 2 != valid_parity)
+      pulse_cycle = pulse_cycle + 1;
+    pulse_out_cycle = pulse_cycle + LATENCY;
+    pulse_settle;
+  end
+endtask
+
+// One STATUS access raised a whole number of cfg_clk cycles from now, at
+// least six, and a pulse whose beam_valid cycle is the access cycle minus
+// offset. Before the timing is known, offset is counted from the first core
+// edge after the request is taken.
+task pulse_access;
+  input         write;
+  input integer offset;
+  output [31:0] read_data;
+  integer       wait_cycles;
+  integer       target;
+  integer       stage;
+  integer       edges;
+  integer       n;
+  real          raise_ns;
+  reg   [31:0]  data;
+  begin
+    wait_cycles = 6;
+    target      = -1;
+    while (target < 0 && wait_cycles < 12) begin
+      raise_ns = $realtime + 2.0 * CFG_HALF_NS * wait_cycles;
+      if (timing_stage >= 0)
+        target = access_cycle(raise_ns, timing_stage, timing_edges) - offset;
+      else
+        target = core_edge_after(raise_ns + CFG_HALF_NS) + offset;
+      if ((target - LATENCY) % 2 != valid_parity)
+        target = -1;
+      if (target < 0)
+        wait_cycles = wait_cycles + 1;
+    end
+    if (target < 0) begin
+      $sformat(message, "no cfg_clk edge gives a pulse in a sampling cycle");
+      fail_now;
+    end
+    pulse_cycle     = target - LATENCY;
+    pulse_out_cycle = target;
+    for (n = 0; n < wait_cycles; n = n + 1)
+      @(negedge cfg_clk);
+    cfg_transfer(write, REG_STATUS, write ? SATURATED : 32'd0, 1'b1, data);
+    read_data = data;
+
+    // every timing still possible must agree with a read's outcome
+    if (!write && timing_stage < 0)
+      for (stage = 0; stage < 4; stage = stage + 1)
+        for (edges = 0; edges < 11; edges = edges + 1)
+          if ((access_cycle(raise_ns, stage, edges) > target) != data[20])
+            timing_fit[11 * stage + edges] = 1'b0;
+    pulse_settle;
+  end
+endtask
+
+task find_access_timing;
+  integer    round;
+  integer    offset;
+  integer    stage;
+  integer    edges;
+  integer    fits;
+  reg [31:0] data;
+  begin
+    timing_fit = {44{1'b1}};
+    for (round = 0; round < 2; round = round + 1)
+      for (offset = 0; offset < 18; offset = offset + 1) begin
+        pulse_kind = offset % 2;
+        cfg_write_reg(REG_STATUS, SATURATED);
+        pulse_access(1'b0, offset, data);
+      end
+    fits = 0;
+    for (stage = 0; stage < 4; stage = stage + 1)
+      for (edges = 0; edges < 11; edges = edges + 1)
+        if (timing_fit[11 * stage + edges]) begin
+          fits         = fits + 1;
+          timing_stage = stage;
+          timing_edges = edges;
+        end
+    if (fits != 1) begin
+      $sformat(message, "access timing: %0d timings fit the reads, expected exactly one", fits);
+      fail_now;
+    end
+    $display("saturation: access %0d core cycles after the first core edge past cfg_clk edge %0d of the request",
+             timing_edges, timing_stage + 1);
+  end
+endtask
+
+task run_saturation_cycles;
+  reg [8*96-1:0] path;
+  integer        lane;
+  integer        swap_count;
+  integer        entry;
+  integer        kind;
+  reg   [31:0]   data;
+  reg   [31:0]   line;
+  begin
+    $sformat(path, "%0s/saturation/pulse.hex", case_folder);
+    require_file(path);
+    $readmemh(path, pulse_mem);
+    watchdog_cycles = core_cycle + 60000;
+    drive_mode    = DRIVE_PULSE;
+    follow_strobe = 1'b1;
+    sparse_valid  = 1'b0;
+    random_epoch  = 1'b0;
+    start_reset;
+    wait_beam;
+    wait_core_cycles(8);
+
+    // four live lanes at delay 0 and a quarter turn
+    for (lane = 0; lane < 4; lane = lane + 1) begin
+      cfg_write_reg(lane_reg(lane, 4'h6), pulse_mem[1]);
+      cfg_write_reg(lane_reg(lane, LANE_CTRL), pulse_mem[0]);
+    end
+    swap_count = beam_index + 200;
+    cfg_write_reg(REG_SWAP_TIME_LO, swap_count);
+    cfg_write_reg(REG_SWAP_TIME_HI, 32'd0);
+    cfg_write_reg(REG_SWAP_CTRL, 32'd1);
+    wait_lane_active(4'hF);
+    while (beam_index < swap_count + WARM_UP_CYCLES / 2 + 8)
+      @(negedge core_clk);
+    pulse_watch = 1'b1;
+    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
+    cfg_check_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF);
+
+    find_access_timing;
+
+    // each access of the table, with I and with Q clipped
+    for (kind = 0; kind < 2; kind = kind + 1)
+      for (entry = 0; entry < pulse_mem[11]; entry = entry + 1) begin
+        line       = pulse_mem[12 + entry];
+        pulse_kind = kind;
+        cfg_write_reg(REG_STATUS, SATURATED);
+        pulse_access(line[8], line[3:0], data);
+        if (!line[8] && data[20] !== line[4]) begin
+          $sformat(message, "STATUS read %0d cycles after a saturated output: bit 20 is %b, expected %b",
+                   line[3:0], data[20], line[4]);
+          report_error;
+        end
+        if (line[8])
+          cfg_check_reg(REG_STATUS, {11'd0, line[4], 20'd0}, SATURATED);
+      end
+    $display("saturation: %0d table accesses at exact cycles, %0d pulses checked", 2 * pulse_mem[11], pulses_checked);
+
+    // a clear after the input stops
+    pulse_kind = 1;
+    pulse_now;
+    pulse_watch = 1'b0;
+    drive_mode  = DRIVE_QUIET;
+    wait_core_cycles(100);
+    cfg_check_reg(REG_STATUS, SATURATED, SATURATED);
+    cfg_write_reg(REG_STATUS, SATURATED);
+    cfg_check_reg(REG_STATUS, 32'd0, SATURATED);
+    drive_mode = DRIVE_PULSE;
+
+    // cfg_rst_n alone keeps the bit
+    pulse_kind = 0;
+    pulse_now;
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    #(RESET_NS);
+    cfg_rst_n = 1'b1;
+    cfg_check_reg(REG_STATUS, SATURATED, SATURATED);
+
+    // core_rst_n alone in mid-traffic clears it
+    pulse_train = 1'b1;
+    wait_core_cycles(64);
+    cfg_check_reg(REG_STATUS, SATURATED, SATURATED);
+    #(({$random(seed)} % 870) * 0.01);
+    core_rst_n = 1'b0;
+    #(RESET_NS);
+    core_rst_n = 1'b1;
+    shadow_reset;
+    wait_beam;
+    wait_core_cycles(100);
+    cfg_check_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF);
+    pulse_train = 1'b0;
+  end
+endtask
+
 // ===========================================================================
 // Main
 // ===========================================================================
@@ -1878,6 +2151,16 @@ initial begin
   due_cycle       = -1;
   bist_hold       = 16'd0;
   bist_reads      = 0;
+  pulse_cycle     = -1;
+  pulse_out_cycle = -1;
+  pulse_kind      = 0;
+  pulse_watch     = 1'b0;
+  pulse_train     = 1'b0;
+  pulses_checked  = 0;
+  core_edge_ns    = 0.0;
+  timing_fit      = {44{1'b1}};
+  timing_stage    = -1;
+  timing_edges    = -1;
   for (i = 0; i < 16; i = i + 1)
     bist_expect_valid[i] = 1'b0;
   for (i = 0; i < 20; i = i + 1)
@@ -1888,7 +2171,7 @@ initial begin
 
   test_name = "workload";
   if ($value$plusargs("test=%s", test_name)) begin end
-  case_folder = "tests/cases";
+  case_folder = "build/eco/src/tests/cases";
   if ($value$plusargs("cases=%s", case_folder)) begin end
   seed = 1;
   if ($value$plusargs("seed=%d", seed)) begin end
@@ -1905,6 +2188,9 @@ initial begin
     run_resets;
   end else if (test_name == "bist") begin
     run_bist;
+  end else if (test_name == "saturation") begin
+    run_vectors;
+    run_saturation_cycles;
   end else begin
     $sformat(message, "unknown test %0s", test_name);
     report_error;

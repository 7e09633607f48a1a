Release 1.4, testbench: shadow writes and arms at a swap, held reads over a core reset

The bench stays at twelve runs. Three cases join existing runs:

- +test=saturation, after the NO_LANE cases, reuses the access timing at
  exact core cycles. With every lane live at 1,020 samples exactly, a
  DELAY_D1_LO write of each lane in the sampling cycle of the swap's sample
  must be loaded by the swap (CLAMP of that lane), and one a cycle later
  must not. Ordinary arms for T = C, C + 1 and C + 2 are written in a
  sampling and in an off cycle, with C the count of the first strobe whose
  sampling cycle is two or more cycles after the write. The first two must
  set LATE_ARM and leave SWAP_CTRL at 0, the third must swap.
- +test=resets holds four COUNT_LO reads over a core reset alone. The
  configuration side sees the core out of reset through its synchronizer,
  so each read is performed at least two cfg_clk periods after the core's
  reset synchronizer releases and returns a count of at least 3.

These answer mutants 25, 27 and 90 of release 1.3's draw with seed 13, which
the bench did not catch: a DELAY_D1_LO write loaded one cycle late, arms
accepted at T - C of 0 and 1, and a core_up flag that a core reset does not
clear.

diff -ruN a/tb/dbr_tb.v b/tb/dbr_tb.v
--- a/tb/dbr_tb.v
+++ b/tb/dbr_tb.v
@@ -20,6 +20,7 @@
 localparam real    CFG_START_NS     = 3.37;
 localparam real    RESET_NS         = 160.0;
 localparam real    ACK_GRACE_NS     = 120.0;
+localparam integer HELD_COUNT_MIN   = 3;
 
 // registers
 localparam [7:0]   REG_ID           = 8'h00;
@@ -31,9 +32,12 @@
 localparam [7:0]   REG_COUNT_HI     = 8'h06;
 localparam [7:0]   REG_LANE_ACTIVE  = 8'h07;
 localparam [7:0]   LANE_BASE        = 8'h20;
+localparam [3:0]   DELAY_V_HI       = 4'h1;
+localparam [3:0]   DELAY_D1_LO      = 4'h2;
 localparam [3:0]   LANE_CTRL        = 4'hA;
 localparam [31:0]  ID_VALUE         = 32'h4442_5231;
 localparam [31:0]  SWAPPED          = 32'h0001_0000;
+localparam [31:0]  LATE_ARM         = 32'h0002_0000;
 localparam [31:0]  EPOCH_SEEN       = 32'h0008_0000;
 localparam [31:0]  SATURATED        = 32'h0010_0000;
 localparam [31:0]  NO_LANE          = 32'h0020_0000;
@@ -1482,7 +1486,48 @@
   end
 endtask
 
+// A COUNT_LO read raised in a core reset reaches the core only once the
+// configuration side has seen the core out of reset through its two-flop
+// synchronizer, two cfg_clk periods or over nine core cycles after the
+// core's own synchronizer releases. The read therefore returns at least
+// HELD_COUNT_MIN, and at most one count per two cycles since the release.
+task reset_count_read;
+  reg   [31:0] data;
+  real         assert_ns;
+  integer      release_at;
+  begin
+    random_epoch = 1'b0;
+    @(negedge cfg_clk);
+    #(1.0 + ({$random(seed)} % 300) * 0.1);
+    core_rst_n = 1'b0;
+    assert_ns  = $realtime;
+
+    @(negedge cfg_clk);
+    cfg_addr  = REG_COUNT_LO;
+    cfg_write = 1'b0;
+    cfg_req   = 1'b1;
+    #(assert_ns + RESET_NS - $realtime);
+    core_rst_n = 1'b1;
+    release_at = core_cycle;
+    @(negedge cfg_clk);
+    cfg_transfer_rest(REG_COUNT_LO);
+    data            = cfg_rdata;
+    last_read       = data;
+    last_read_known = 1'b1;
+    shadow_reset;
+    $display("resets: COUNT_LO read held over a core reset returns %0d", data);
+    if (data < HELD_COUNT_MIN || data > (core_cycle - release_at) / 2) begin
+      $sformat(message, "COUNT_LO read held over a core reset returns %0d, expected %0d to %0d",
+               data, HELD_COUNT_MIN, (core_cycle - release_at) / 2);
+      report_error;
+    end
+    random_epoch = 1'b1;
+    randomize_state;
+  end
+endtask
+
 task run_resets;
+  integer n;
   integer kind;
   integer offset;
   integer half;
@@ -1505,6 +1550,9 @@
         for (offset = 0; offset < 16; offset = offset + 1)
           reset_scenario(kind, offset, half);
       reset_with_request(kind);
+      if (kind == RESET_CORE)
+        for (n = 0; n < 4; n = n + 1)
+          reset_count_read;
 
       // every phase of a transfer, with random offsets for what is left
       extra   = 0;
@@ -2207,6 +2255,141 @@
 endtask
 
 // ===========================================================================
+// Shadow writes and arms at a swap in exact core cycles
+// ===========================================================================
+// The first cfg_clk falling edge at least wait_min cycles on whose request
+// the core takes in a sampling cycle (parity 0) or an off cycle (parity 1),
+// and that cycle. Called at a falling cfg_clk edge.
+task plan_access;
+  input  integer wait_min;
+  input  integer parity;
+  output real    raise_ns;
+  output integer access;
+  begin
+    raise_ns = $realtime + 2.0 * CFG_HALF_NS * wait_min;
+    access   = access_cycle(raise_ns, timing_stage, timing_edges);
+    while ((access - sample_cycle(0) + parity) % 2 != 0) begin
+      raise_ns = raise_ns + 2.0 * CFG_HALF_NS;
+      access   = access_cycle(raise_ns, timing_stage, timing_edges);
+    end
+  end
+endtask
+
+task raise_at;
+  input real raise_ns;
+  begin
+    while ($realtime < raise_ns - 1.0)
+      @(negedge cfg_clk);
+    if ($realtime > raise_ns + 1.0) begin
+      $sformat(message, "request planned for %0.1f ns not raised before %0.1f ns", raise_ns, $realtime);
+      fail_now;
+    end
+  end
+endtask
+
+// The swap at T loads a shadow write taken in the sampling cycle of sample T
+// or earlier, and a write from the next cycle on lands after it. Every lane
+// sits at 1,020 samples exactly, so a DELAY_D1_LO the swap loads sets CLAMP.
+task swap_shadow_edge;
+  input integer lane;
+  input         loaded;
+  real          raise_ns;
+  integer       access;
+  integer       swap_count;
+  reg   [31:0]  expected;
+  reg   [31:0]  data;
+  begin
+    plan_access(24, loaded ? 0 : 1, raise_ns, access);
+    swap_count = (access - (loaded ? 0 : 1) - sample_cycle(0)) / 2;
+    cfg_write_reg(REG_SWAP_TIME_LO, swap_count);
+    cfg_write_reg(REG_SWAP_CTRL, 32'd1);
+    raise_at(raise_ns);
+    cfg_transfer(1'b1, lane_reg(lane, DELAY_D1_LO), 32'h0001_0000, 1'b1, data);
+    shadow[lane_reg(lane, DELAY_D1_LO)] = 32'h0001_0000;
+
+    while (beam_index < swap_count + 4)
+      @(negedge core_clk);
+    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
+    expected = loaded ? (32'h0000_0100 << lane) : 32'd0;
+    cfg_read_reg(REG_STATUS, data);
+    if (data !== expected) begin
+      $sformat(message, "lane %0d DELAY_D1_LO write %0s the sampling cycle of the swap at %0d: STATUS reads %h, expected %h",
+               lane, loaded ? "in" : "one cycle after", swap_count, data, expected);
+      report_error;
+    end
+    cfg_write_reg(lane_reg(lane, DELAY_D1_LO), 32'd0);
+  end
+endtask
+
+// An ordinary arm is checked against the count C of the first strobe whose
+// sampling cycle is at least two cycles after the one in which the core
+// takes the write. T = C + 2 swaps at T, and T = C + 1 or C is refused.
+task arm_edge;
+  input integer parity;
+  input integer ahead;
+  real          raise_ns;
+  integer       access;
+  integer       count;
+  reg   [31:0]  expected;
+  reg   [31:0]  status;
+  reg   [31:0]  control;
+  reg   [31:0]  data;
+  begin
+    plan_access(16, parity, raise_ns, access);
+    count = (access + 3 - sample_cycle(0)) / 2;
+    cfg_write_reg(REG_SWAP_TIME_LO, count + ahead);
+    raise_at(raise_ns);
+    cfg_transfer(1'b1, REG_SWAP_CTRL, 32'd1, 1'b1, data);
+
+    while (beam_index < count + ahead + 4)
+      @(negedge core_clk);
+    expected = (ahead >= 2) ? SWAPPED : LATE_ARM;
+    cfg_read_reg(REG_STATUS, status);
+    cfg_read_reg(REG_SWAP_CTRL, control);
+    if (status !== expected || control !== 32'd0) begin
+      $sformat(message, "arm for T = C + %0d with C = %0d: STATUS %h and SWAP_CTRL %h, expected %h and 0",
+               ahead, count, status, control, expected);
+      report_error;
+    end
+    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
+  end
+endtask
+
+// Follows the NO_LANE cases, with the access timing known.
+task run_swap_edges;
+  integer lane;
+  integer parity;
+  integer ahead;
+  integer swap_count;
+  begin
+    watchdog_cycles = core_cycle + 30000;
+
+    // four live lanes at 1,020 samples, not clamped
+    for (lane = 0; lane < 4; lane = lane + 1) begin
+      cfg_write_reg(lane_reg(lane, DELAY_V_HI), 32'h00FF_0000);
+      cfg_write_reg(lane_reg(lane, LANE_CTRL), {16'd0, 8'd64, 8'd1});
+    end
+    swap_count = beam_index + 200;
+    cfg_write_reg(REG_SWAP_TIME_LO, swap_count);
+    cfg_write_reg(REG_SWAP_CTRL, 32'd1);
+    wait_lane_active(4'hF);
+    while (beam_index < swap_count + WARM_UP_CYCLES / 2 + 8)
+      @(negedge core_clk);
+    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
+    cfg_check_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF);
+
+    for (lane = 0; lane < 4; lane = lane + 1) begin
+      swap_shadow_edge(lane, 1'b1);
+      swap_shadow_edge(lane, 1'b0);
+    end
+    for (parity = 0; parity < 2; parity = parity + 1)
+      for (ahead = 0; ahead < 3; ahead = ahead + 1)
+        arm_edge(parity, ahead);
+    $display("swap edges: DELAY_D1_LO writes on four lanes and arms for C to C + 2, in sampling and off cycles");
+  end
+endtask
+
+// ===========================================================================
 // Main
 // ===========================================================================
 initial begin
@@ -2328,6 +2511,7 @@
     run_vectors;
     run_saturation_cycles;
     run_no_lane_cycles;
+    run_swap_edges;
   end else begin
     $sformat(message, "unknown test %0s", test_name);
     report_error;

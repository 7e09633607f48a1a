Release 1.4, testbench: NO_LANE in the saturation run

The bench stays at twelve runs. The NO_LANE cases follow the cycle-exact
part of +test=saturation, whose access timing they reuse, after its core
reset in mid-traffic, with every lane disabled:

- the bit reads 1 after the core reset, with every other bit cleared, and a
  clear while no lane is active leaves it set
- LANE_ACTIVE read in the last cycle before and the first cycle after an
  enabling and a disabling swap of one lane alone, at the cycle that the
  interface document gives in section 4
- a clear with each lane alone active clears the bit, and it is set again
  once that lane is disabled
- a clear in the last cycle without a lane loses, and the bit then holds
  with a lane active, also across cfg_rst_n alone
- a read in the first cycle without a lane returns 0, a read in the second
  returns 1, and a clear in the first cycle with a lane wins

Each access is placed by choosing its request edge first and then the
swap count that puts the swap's LANE_ACTIVE change at the wanted offset.

The released runs change in two STATUS expectations only: the register map
check of +test=resets and the check after the saturation run's core reset
expect NO_LANE, because no lane is active there. The vector runs follow
their regenerated expected values.

diff -ruN a/tb/dbr_tb.v b/tb/dbr_tb.v
--- a/tb/dbr_tb.v
+++ b/tb/dbr_tb.v
@@ -36,6 +36,10 @@
 localparam [31:0]  SWAPPED          = 32'h0001_0000;
 localparam [31:0]  EPOCH_SEEN       = 32'h0008_0000;
 localparam [31:0]  SATURATED        = 32'h0010_0000;
+localparam [31:0]  NO_LANE          = 32'h0020_0000;
+
+// LANE_ACTIVE shows a swap from this cycle after its sample's sampling cycle
+localparam integer SWAP_ACTIVE_CYCLES = 4;
 
 // sample drive modes
 localparam [2:0]   DRIVE_QUIET      = 3'd0;
@@ -876,7 +880,7 @@
     cfg_check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
     cfg_check_reg(REG_SWAP_CTRL, 32'h0, 32'hFFFF_FFFF);
     cfg_check_reg(REG_LANE_ACTIVE, 32'h0, 32'hFFFF_FFFF);
-    cfg_check_reg(REG_STATUS, 32'h0, 32'hFFF0_0000);
+    cfg_check_reg(REG_STATUS, NO_LANE, 32'hFFF0_0000);
     cfg_read_reg(REG_COUNT_LO, data);
     cfg_check_reg(REG_COUNT_HI, 32'h0, 32'hFFFF_FFFF);
     cfg_write_reg(8'h08, 32'hFFFF_FFFF);
@@ -2065,12 +2069,144 @@
     shadow_reset;
     wait_beam;
     wait_core_cycles(100);
-    cfg_check_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF);
+    cfg_check_reg(REG_STATUS, NO_LANE, 32'hFFFF_FFFF);
     pulse_train = 1'b0;
   end
 endtask
 
 // ===========================================================================
+// No active lane in exact core cycles
+// ===========================================================================
+// Sampling cycle of the sample with count n, counted from the first strobe
+// after the core reset
+function integer sample_cycle;
+  input integer n;
+  begin
+    sample_cycle = beam_index_cycle + 2 * (n - (beam_index - 1)) - LATENCY;
+  end
+endfunction
+
+// Swaps one lane's enable in, the others staying disabled, and performs one
+// access in the core cycle offset from the first one in which LANE_ACTIVE
+// shows the swap. The request edge is chosen first and the swap count
+// follows from it.
+task lane_swap_access;
+  input integer lane;
+  input         enable;
+  input         write;
+  input  [7:0]  address;
+  input  [31:0] data;
+  input integer offset;
+  output [31:0] read_data;
+  integer       wait_cycles;
+  integer       access_edge;
+  integer       target;
+  integer       swap_count;
+  real          raise_ns;
+  begin
+    cfg_write_reg(lane_reg(lane, LANE_CTRL), {16'd0, 8'd64, 7'd0, enable});
+    wait_cycles = 48;
+    swap_count  = -1;
+    while (swap_count < 0 && wait_cycles < 52) begin
+      raise_ns = $realtime + 2.0 * CFG_HALF_NS * wait_cycles;
+      target   = access_cycle(raise_ns, timing_stage, timing_edges) - offset - SWAP_ACTIVE_CYCLES;
+      if ((target - sample_cycle(0)) % 2 == 0)
+        swap_count = (target - sample_cycle(0)) / 2;
+      else
+        wait_cycles = wait_cycles + 1;
+    end
+    if (swap_count < 0) begin
+      $sformat(message, "no cfg_clk edge puts an access %0d cycles from a swap", offset);
+      fail_now;
+    end
+    access_edge = cfg_cycle + wait_cycles;
+    cfg_write_reg(REG_SWAP_TIME_LO, swap_count);
+    cfg_write_reg(REG_SWAP_CTRL, 32'd1);
+    if (cfg_cycle >= access_edge) begin
+      $sformat(message, "swap at count %0d armed too late for its access", swap_count);
+      fail_now;
+    end
+    while (cfg_cycle < access_edge)
+      @(negedge cfg_clk);
+    cfg_transfer(write, address, data, 1'b1, read_data);
+  end
+endtask
+
+task check_word;
+  input [31:0]     data;
+  input [31:0]     expected;
+  input [31:0]     mask;
+  input [8*48-1:0] what;
+  begin
+    if ((data & mask) !== (expected & mask)) begin
+      $sformat(message, "%0s: read %h, expected %h under mask %h", what, data, expected, mask);
+      report_error;
+    end
+  end
+endtask
+
+// Follows the core reset at the end of the saturation run, with every lane
+// disabled and the access timing known.
+task run_no_lane_cycles;
+  reg [31:0] data;
+  begin
+    watchdog_cycles = core_cycle + 30000;
+
+    // a clear while no lane is active loses
+    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
+    cfg_check_reg(REG_STATUS, NO_LANE, 32'hFFFF_FFFF);
+    cfg_write_reg(REG_SWAP_TIME_HI, 32'd0);
+
+    // LANE_ACTIVE on each side of an enabling and a disabling swap, and a
+    // clear with lane 0 or lane 1 alone active
+    lane_swap_access(0, 1'b1, 1'b0, REG_LANE_ACTIVE, 32'd0, -1, data);
+    check_word(data, 32'd0, 32'hFFFF_FFFF, "LANE_ACTIVE before the enabling swap");
+    cfg_write_reg(REG_STATUS, NO_LANE);
+    cfg_check_reg(REG_STATUS, 32'd0, NO_LANE);
+    lane_swap_access(0, 1'b0, 1'b0, REG_LANE_ACTIVE, 32'd0, -1, data);
+    check_word(data, 32'd1, 32'hFFFF_FFFF, "LANE_ACTIVE before the disabling swap");
+    cfg_check_reg(REG_STATUS, NO_LANE, NO_LANE);
+    lane_swap_access(1, 1'b1, 1'b0, REG_LANE_ACTIVE, 32'd0, 0, data);
+    check_word(data, 32'd2, 32'hFFFF_FFFF, "LANE_ACTIVE at the enabling swap");
+    cfg_write_reg(REG_STATUS, NO_LANE);
+    cfg_check_reg(REG_STATUS, 32'd0, NO_LANE);
+    lane_swap_access(1, 1'b0, 1'b0, REG_LANE_ACTIVE, 32'd0, 0, data);
+    check_word(data, 32'd0, 32'hFFFF_FFFF, "LANE_ACTIVE at the disabling swap");
+    cfg_check_reg(REG_STATUS, NO_LANE, NO_LANE);
+
+    // a clear in the last cycle without a lane loses, and the bit then holds
+    lane_swap_access(2, 1'b1, 1'b1, REG_STATUS, NO_LANE, -1, data);
+    cfg_check_reg(REG_STATUS, NO_LANE, NO_LANE);
+    wait_core_cycles(200);
+    cfg_check_reg(REG_STATUS, NO_LANE, NO_LANE);
+
+    // cfg_rst_n alone keeps it, a clear with lane 2 alone active clears it
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    #(RESET_NS);
+    cfg_rst_n = 1'b1;
+    cfg_check_reg(REG_STATUS, NO_LANE, NO_LANE);
+    cfg_write_reg(REG_STATUS, NO_LANE);
+    cfg_check_reg(REG_STATUS, 32'd0, NO_LANE);
+
+    // a read in the first cycle without a lane returns the bit from before
+    lane_swap_access(2, 1'b0, 1'b0, REG_STATUS, 32'd0, 0, data);
+    check_word(data, 32'd0, NO_LANE, "STATUS in the first cycle without a lane");
+    cfg_check_reg(REG_STATUS, NO_LANE, NO_LANE);
+
+    // a clear in the first cycle with lane 3 active wins
+    lane_swap_access(3, 1'b1, 1'b1, REG_STATUS, NO_LANE, 0, data);
+    cfg_check_reg(REG_STATUS, 32'd0, NO_LANE);
+
+    // a read in the second cycle without a lane sees the bit
+    lane_swap_access(3, 1'b0, 1'b0, REG_STATUS, 32'd0, 1, data);
+    check_word(data, NO_LANE, NO_LANE, "STATUS in the second cycle without a lane");
+    $display("no lane: LANE_ACTIVE %0d cycles after the swap sample, STATUS accesses at exact cycles around it",
+             SWAP_ACTIVE_CYCLES);
+  end
+endtask
+
+// ===========================================================================
 // Main
 // ===========================================================================
 initial begin
@@ -2191,6 +2327,7 @@
   end else if (test_name == "saturation") begin
     run_vectors;
     run_saturation_cycles;
+    run_no_lane_cycles;
   end else begin
     $sformat(message, "unknown test %0s", test_name);
     report_error;

Release 1.4, testbench: outputs at a core reset's assertion, acquisition by each lane alone, read data over a core reset

The bench stays at twelve runs. Three checks join existing ones:

- Every run checks beam_valid, beam_i, beam_q and bist_dout 2 ns after
  core_rst_n falls. The reset clears them asynchronously, and the check at
  falling core edges only starts one cycle into the reset.
- +test=phase first acquires the valids' phase with each lane enabled alone,
  from a reset of both domains, with the valids in the off cycles. Each lane
  must give exactly one stretched strobe at its swap, as all four lanes
  together already did.
- +test=resets reads COUNT_LO, resets the core alone and then writes. A core
  reset clears the core's read register but not cfg_rdata, which must still
  hold the last read after the write.

These answer mutants 5 and 12 (all modules) and 111 (control) of the draw
with seed 2 on the release 1.4 sources: beam_valid without its reset, lane
2's valid_seen stuck at 0, which the other lanes' valids hid, and cfg_rdata
loaded on writes as well as reads.

diff -ruN a/tb/dbr_tb.v b/tb/dbr_tb.v
--- a/tb/dbr_tb.v
+++ b/tb/dbr_tb.v
@@ -20,6 +20,7 @@
 localparam real    CFG_START_NS     = 3.37;
 localparam real    RESET_NS         = 160.0;
 localparam real    ACK_GRACE_NS     = 120.0;
+localparam real    RESET_OUTPUT_NS  = 2.0;
 localparam integer HELD_COUNT_MIN   = 3;
 
 // registers
@@ -345,8 +346,17 @@
     release_edge = core_cycle;
 end
 
-always @(negedge core_rst_n)
+// The reset clears the outputs asynchronously, so they are checked again
+// before the first core edge of the reset.
+always @(negedge core_rst_n) begin
   core_assert_ns = $realtime;
+  #(RESET_OUTPUT_NS);
+  if (!core_rst_n && (beam_valid !== 1'b0 || beam_i !== 16'd0 || beam_q !== 16'd0 || bist_dout !== 16'd0)) begin
+    $sformat(message, "core reset asserted %0.1f ns ago: beam_valid %b beam_i %h beam_q %h bist_dout %h, all must be zero",
+             RESET_OUTPUT_NS, beam_valid, beam_i, beam_q, bist_dout);
+    report_error;
+  end
+end
 
 // ===========================================================================
 // Core side: monitors, sample drive and output checks
@@ -1150,6 +1160,35 @@
     follow_strobe = 1'b1;
     sparse_valid  = 1'b0;
     random_epoch  = 1'b0;
+
+    // each lane alone, valids in the off cycles, one stretched strobe
+    for (lane = 0; lane < 4; lane = lane + 1) begin
+      follow_strobe = 1'b1;
+      start_reset;
+      wait_beam;
+      wait_core_cycles(4);
+      follow_strobe = 1'b0;
+      valid_parity  = ~valid_parity;
+      cfg_write_reg(lane_reg(lane, LANE_CTRL), 32'h0000_4001);
+      cfg_write_reg(REG_SWAP_TIME_LO, 32'd8);
+      cfg_write_reg(REG_SWAP_TIME_HI, 32'd0);
+      cfg_write_reg(REG_SWAP_CTRL, 32'd2);
+      gaps_seen  = 0;
+      gap_window = 1'b1;
+      @(negedge core_clk);
+      epoch_request = 1'b1;
+      wait_lane_active(4'b0001 << lane);
+      wait_core_cycles(120);
+      gap_window = 1'b0;
+      if (gaps_seen != 1) begin
+        $sformat(message, "phase acquisition, lane %0d alone: %0d three-cycle gaps in beam_valid, expected exactly one",
+                 lane, gaps_seen);
+        report_error;
+      end
+    end
+
+    watchdog_cycles = core_cycle + 40000;
+    follow_strobe   = 1'b1;
     start_reset;
     wait_beam;
     wait_core_cycles(4);
@@ -1526,6 +1565,31 @@
   end
 endtask
 
+// A core reset clears the core's read register but leaves cfg_rdata, which
+// must still show the last read after the next write.
+task reset_keeps_read;
+  reg   [31:0] data;
+  begin
+    random_epoch = 1'b0;
+    cfg_read_reg(REG_COUNT_LO, data);
+    @(negedge cfg_clk);
+    core_rst_n = 1'b0;
+    #(RESET_NS);
+    core_rst_n = 1'b1;
+    shadow_reset;
+    cfg_write_reg(REG_SWAP_TIME_LO, $random(seed));
+    if (cfg_rdata !== data) begin
+      $sformat(message, "cfg_rdata %h after a write that followed a core reset, expected the last read %h",
+               cfg_rdata, data);
+      report_error;
+    end
+    last_read       = data;
+    last_read_known = 1'b1;
+    random_epoch    = 1'b1;
+    randomize_state;
+  end
+endtask
+
 task run_resets;
   integer n;
   integer kind;
@@ -1550,9 +1614,11 @@
         for (offset = 0; offset < 16; offset = offset + 1)
           reset_scenario(kind, offset, half);
       reset_with_request(kind);
-      if (kind == RESET_CORE)
+      if (kind == RESET_CORE) begin
         for (n = 0; n < 4; n = n + 1)
           reset_count_read;
+        reset_keeps_read;
+      end
 
       // every phase of a transfer, with random offsets for what is left
       extra   = 0;

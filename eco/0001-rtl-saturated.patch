Release 1.2: STATUS bit 20 SATURATED

The combiner keeps the I saturation decision beside the held I value and
registers beam_saturated, high only in the beam_valid cycle of an output
sample whose I or Q was limited to 0x7FFF or 0x8000. The register file sets
STATUS bit 20 from it on the next edge, write 1 to clear, with the existing
rule that an event wins over a clearing write in the same cycle.

Applied by make to a copy under build/eco/src (patch -p1), never to the
checkout, before the model, vector and testbench patches that follow it.
This patch changes no locked case's expected value: none of the released
cases has a saturated output, and no released testbench check reads
STATUS bit 20 while an output can clip.

diff -ruN a/rtl/dbr.v b/rtl/dbr.v
--- a/rtl/dbr.v
+++ b/rtl/dbr.v
@@ -95,6 +95,7 @@
   wire [LANES-1:0]    lane_phase_err;
   wire [LANES-1:0]    lane_clamp;
   wire [LANES-1:0]    lane_reload;
+  wire                beam_saturated;
 
   // ---------------------------------------------------------------------------
   // Resets
@@ -168,7 +169,8 @@
     .lane_missing     (lane_missing),
     .lane_phase_err   (lane_phase_err),
     .lane_clamp       (lane_clamp),
-    .lane_reload      (lane_reload)
+    .lane_reload      (lane_reload),
+    .beam_saturated   (beam_saturated)
   );
 
   // ---------------------------------------------------------------------------
@@ -282,13 +284,14 @@
   dbr_combiner #(
     .LANES (LANES)
   ) u_combiner (
-    .clk        (core_clk),
-    .rst_n      (core_rst_sync_n),
-    .strobe     (strobe),
-    .lane_out   (lane_out),
-    .beam_i     (beam_i),
-    .beam_q     (beam_q),
-    .beam_valid (beam_valid)
+    .clk            (core_clk),
+    .rst_n          (core_rst_sync_n),
+    .strobe         (strobe),
+    .lane_out       (lane_out),
+    .beam_i         (beam_i),
+    .beam_q         (beam_q),
+    .beam_valid     (beam_valid),
+    .beam_saturated (beam_saturated)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/dbr_combiner.v b/rtl/dbr_combiner.v
--- a/rtl/dbr_combiner.v
+++ b/rtl/dbr_combiner.v
@@ -11,7 +11,8 @@
   input  wire [22*LANES-1:0] lane_out,
   output reg  [15:0]         beam_i,
   output reg  [15:0]         beam_q,
-  output reg                 beam_valid
+  output reg                 beam_valid,
+  output reg                 beam_saturated
 );
 
   localparam PAIRS = (LANES + 1) / 2;
@@ -26,10 +27,12 @@
   reg                 total_nonzero;
   reg  [23:0]         total_next;
   reg  [15:0]         held_i;
+  reg                 held_i_saturated;
   /* verilator lint_off UNUSEDSIGNAL */
   wire [24:0]         rounded;
   /* verilator lint_on UNUSEDSIGNAL */
   wire [18:0]         scaled;
+  wire                limited;
   wire [15:0]         saturated;
 
   // ---------------------------------------------------------------------------
@@ -142,15 +145,17 @@
   assign rounded = {total[23], total} + 25'd32;
   assign scaled  = rounded[24:6];
 
-  assign saturated = (scaled[18:15] == 4'b0000 || scaled[18:15] == 4'b1111) ? scaled[15:0]
-                   : (scaled[18] ? 16'h8000 : 16'h7fff);
+  assign limited   = !(scaled[18:15] == 4'b0000 || scaled[18:15] == 4'b1111);
+  assign saturated = limited ? (scaled[18] ? 16'h8000 : 16'h7fff) : scaled[15:0];
 
   // I waits one cycle for Q
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      held_i <= 16'd0;
+      held_i           <= 16'd0;
+      held_i_saturated <= 1'b0;
     end else if (phase[17]) begin
-      held_i <= saturated;
+      held_i           <= saturated;
+      held_i_saturated <= limited;
     end
   end
 
@@ -172,4 +177,13 @@
     end
   end
 
+  // High in the beam_valid cycle of a limited sample only
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beam_saturated <= 1'b0;
+    end else begin
+      beam_saturated <= phase[18] & (held_i_saturated | limited);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/dbr_regs.v b/rtl/dbr_regs.v
--- a/rtl/dbr_regs.v
+++ b/rtl/dbr_regs.v
@@ -39,7 +39,8 @@
   input  wire [LANES-1:0]    lane_missing,
   input  wire [LANES-1:0]    lane_phase_err,
   input  wire [LANES-1:0]    lane_clamp,
-  input  wire [LANES-1:0]    lane_reload
+  input  wire [LANES-1:0]    lane_reload,
+  input  wire                beam_saturated
 );
 
   // ---------------------------------------------------------------------------
@@ -60,7 +61,7 @@
   localparam [3:0]  LANE_BASE      = 4'h2;
   localparam [3:0]  LAST_OFFSET    = 4'hA;
 
-  reg  [19:0]      status;
+  reg  [20:0]      status;
   reg  [31:0]      time_low;
   reg  [15:0]      time_high;
   reg  [15:0]      count_latch;
@@ -72,8 +73,8 @@
   wire             global_read;
   wire [LANES-1:0] lane_hit;
   wire             lane_read;
-  wire [19:0]      status_set;
-  wire [19:0]      status_clear;
+  wire [20:0]      status_set;
+  wire [20:0]      status_clear;
   wire [3:0]       active_bits;
   wire [3:0]       missing_bits;
   wire [3:0]       phase_err_bits;
@@ -171,15 +172,15 @@
     end
   endgenerate
 
-  assign status_set = {epoch_seen, epoch_cancel, late_arm, swapped,
+  assign status_set = {beam_saturated, epoch_seen, epoch_cancel, late_arm, swapped,
                        reload_bits, clamp_bits, phase_err_bits, missing_bits};
 
-  assign status_clear = (global_write && access_addr[2:0] == ADDR_STATUS) ? access_wdata[19:0] : 20'd0;
+  assign status_clear = (global_write && access_addr[2:0] == ADDR_STATUS) ? access_wdata[20:0] : 21'd0;
 
   // an event in the cycle of a clearing write wins
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status <= 20'd0;
+      status <= 21'd0;
     end else if (|status_set || |status_clear) begin
       status <= (status & ~status_clear) | status_set;
     end
@@ -192,7 +193,7 @@
   always @(*) begin
     case (access_addr[2:0])
       ADDR_ID:        global_rdata = ID_VALUE;
-      ADDR_STATUS:    global_rdata = {12'd0, status};
+      ADDR_STATUS:    global_rdata = {11'd0, status};
       ADDR_TIME_LO:   global_rdata = time_low;
       ADDR_TIME_HI:   global_rdata = {16'd0, time_high};
       ADDR_SWAP_CTRL: global_rdata = {30'd0, swap_epoch_armed, swap_armed};

Release 1.5, testbench: reads across a core reset

The bench stays at twelve runs. +test=resets, after its reads held over a
core reset, sweeps a read against core_rst_n asserted alone for its 160 ns
minimum. The assertion falls in each of the eight cfg_clk cycles from the
edge that first sees cfg_req, at eight points 5 ns apart in each, so it
meets the request before the core performs the read, every cycle between
the read and cfg_ack, and the acknowledged transfer. cfg_rdata is checked
on the acknowledge:

- ID, which a core reset leaves unchanged, must read ID_VALUE whichever
  outcome the port gives
- a lane register, written with a nonzero word before each read, must
  return that word when cfg_ack rises before or during the reset, because
  the read was performed before it, and 0 when cfg_ack rises after the
  release, because the read was then performed again on reset values

The run prints the outcomes by cycle of the assertion. Each sweep fails
when no acknowledge rose in the reset or no read was performed again,
since it would then miss one of the two outcomes.

These answer a fault that the bench did not catch: a core reset cleared the
read word access_rdata while the acknowledge of a performed read was still
crossing into cfg_clk, and cfg_ack rose with cfg_rdata = 0. The other reset
cases write the transfer under test, or raise their reads during the reset
or finish them before it. make mo2-bench-unfixed runs the bench on the copy
without the RTL change, where the sweep must fail.

Applied by make to the copy under build/mo2/src (patch -p1) after 0001,
never to the checkout.

diff -ruN a/tb/dbr_tb.v b/tb/dbr_tb.v
--- a/tb/dbr_tb.v
+++ b/tb/dbr_tb.v
@@ -22,6 +22,9 @@
 localparam real    ACK_GRACE_NS     = 120.0;
 localparam real    RESET_OUTPUT_NS  = 2.0;
 localparam integer HELD_COUNT_MIN   = 3;
+localparam integer SWEEP_CYCLES     = 8;
+localparam integer SWEEP_POINTS     = 8;
+localparam real    SWEEP_STEP_NS    = 5.0;
 
 // registers
 localparam [7:0]   REG_ID           = 8'h00;
@@ -66,6 +69,11 @@
 localparam integer PHASE_RELEASED   = 3;
 localparam integer PHASE_IDLE       = 4;
 
+// acknowledge of a read overtaken by a core reset
+localparam integer ACK_BEFORE       = 0;
+localparam integer ACK_IN_RESET     = 1;
+localparam integer ACK_AFTER        = 2;
+
 // impulse I = 100 at delay 0, phase 0, weight 64 (F = 1600, c = 2047, s = 6)
 localparam [15:0]  IMPULSE_I        = 16'd1599;
 localparam [15:0]  IMPULSE_Q        = -16'sd5;
@@ -232,6 +240,7 @@
 // reset coverage
 integer          phase_hits  [0:19];
 integer          first_hits  [0:3];
+integer          sweep_hits  [0:3*SWEEP_CYCLES-1];
 
 // saturation pulses and access timing
 reg  [31:0]      pulse_mem [0:31];
@@ -1590,6 +1599,113 @@
   end
 endtask
 
+// A read with core_rst_n asserted alone offset_ns after cfg_req rises. An
+// acknowledge that rises in the reset is for the read performed before it,
+// one after the release for the read performed again on reset values.
+task read_across_reset;
+  input  [7:0]  address;
+  input  [31:0] performed_value;
+  input  [31:0] reset_value;
+  input  real   offset_ns;
+  output integer outcome;
+  reg    [31:0] data;
+  reg    [31:0] expected;
+  real          assert_ns;
+  real          release_ns;
+  real          ack_ns;
+  begin
+    @(negedge cfg_clk);
+    fork
+      begin : read_side
+        cfg_transfer(1'b0, address, 32'd0, 1'b0, data);
+      end
+      begin : reset_side
+        #(offset_ns);
+        core_rst_n = 1'b0;
+        assert_ns  = $realtime;
+        #(RESET_NS);
+        core_rst_n = 1'b1;
+        release_ns = $realtime;
+      end
+      begin : ack_side
+        @(posedge cfg_ack);
+        ack_ns = $realtime;
+      end
+    join
+    shadow_reset;
+
+    if (ack_ns < assert_ns)
+      outcome = ACK_BEFORE;
+    else if (ack_ns < release_ns)
+      outcome = ACK_IN_RESET;
+    else
+      outcome = ACK_AFTER;
+    expected = (outcome == ACK_AFTER) ? reset_value : performed_value;
+    if (data !== expected) begin
+      $sformat(message, "read across core reset asserted %0.1f ns after cfg_req: %h reads %h with an ack %0s the reset, expected %h",
+               offset_ns, address, data, (outcome == ACK_BEFORE) ? "before" : (outcome == ACK_IN_RESET) ? "in" : "after",
+               expected);
+      report_error;
+    end
+  end
+endtask
+
+// The reset is asserted in 5 ns steps from 2.5 ns after each cfg_clk edge,
+// so never on an edge, in each cycle from the one that first sees cfg_req.
+// A written register is loaded again before each read, because every reset
+// clears it.
+task read_sweep;
+  input [7:0] address;
+  input       written;
+  integer     cycle;
+  integer     point;
+  integer     outcome;
+  integer     held;
+  integer     again;
+  reg   [31:0] value;
+  begin
+    for (i = 0; i < 3 * SWEEP_CYCLES; i = i + 1)
+      sweep_hits[i] = 0;
+    value = ID_VALUE;
+    for (cycle = 0; cycle < SWEEP_CYCLES; cycle = cycle + 1)
+      for (point = 0; point < SWEEP_POINTS; point = point + 1) begin
+        if (written) begin
+          value = $random(seed);
+          if (value == 32'd0)
+            value = 32'd1;
+          cfg_write_reg(address, value);
+        end
+        read_across_reset(address, value, written ? 32'd0 : ID_VALUE,
+                          CFG_HALF_NS * (2 * cycle + 1) + SWEEP_STEP_NS * (point + 0.5), outcome);
+        sweep_hits[3 * cycle + outcome] = sweep_hits[3 * cycle + outcome] + 1;
+      end
+
+    held  = 0;
+    again = 0;
+    for (cycle = 0; cycle < SWEEP_CYCLES; cycle = cycle + 1) begin
+      $display("resets: read of %h, core reset in cfg cycle %0d: %0d acknowledged before it, %0d in it, %0d performed again",
+               address, cycle, sweep_hits[3 * cycle + ACK_BEFORE], sweep_hits[3 * cycle + ACK_IN_RESET],
+               sweep_hits[3 * cycle + ACK_AFTER]);
+      held  = held + sweep_hits[3 * cycle + ACK_IN_RESET];
+      again = again + sweep_hits[3 * cycle + ACK_AFTER];
+    end
+    if (held == 0 || again == 0) begin
+      $sformat(message, "core reset sweep of %h: %0d acknowledges in the reset and %0d reads performed again, both must occur",
+               address, held, again);
+      report_error;
+    end
+  end
+endtask
+
+// ID keeps its value through a core reset, a lane register is cleared
+task reset_read_sweep;
+  begin
+    read_sweep(REG_ID, 1'b0);
+    read_sweep(full_reg({$random(seed)} % 24), 1'b1);
+    randomize_state;
+  end
+endtask
+
 task run_resets;
   integer n;
   integer kind;
@@ -1618,6 +1734,7 @@
         for (n = 0; n < 4; n = n + 1)
           reset_count_read;
         reset_keeps_read;
+        reset_read_sweep;
       end
 
       // every phase of a transfer, with random offsets for what is left

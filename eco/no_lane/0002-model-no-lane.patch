Release 1.4, model: STATUS bit 21 NO_LANE

The model sets NO_LANE at every strobe, after that strobe's swap, at which
no lane's active enable is 1, and a STATUS write re-sets it at once while no
lane is active, because the event of the write's own cycle wins over the
clear. Only the rise of the bit is logged as an event. STATUS_MASK covers
bit 21. core_reset() clears the bit with every other core register, and
the first strobe after it sets the bit again.

gen_cases.py plans NO_LANE in the STATUS reads of the released cases that
come before the first clear with a lane active, or have none. The model
tests expect it wherever they read STATUS with no lane active, and new
tests cover the set from the first strobe, a clear with a lane active, a
clear while none is, a clear at the enabling swap, the set after the last
lane is disabled and core_reset().

diff -ruN a/model/dbr_model.py b/model/dbr_model.py
--- a/model/dbr_model.py
+++ b/model/dbr_model.py
@@ -59,7 +59,8 @@
 BIT_EPOCH_CANCEL  = 18
 BIT_EPOCH_SEEN    = 19
 BIT_SATURATED     = 20
-STATUS_MASK       = (1 << 21) - 1
+BIT_NO_LANE       = 21
+STATUS_MASK       = (1 << 22) - 1
 
 # Output n leaves in the off cycle after strobe n + 11, so its SATURATED
 # event is recorded at strobe n + 12, ahead of that strobe's transfers.
@@ -423,6 +424,9 @@
         self.status |= 1 << bit
         self.result.events.append((n, bit))
 
+    def no_lane(self):
+        return not any(lane.enable for lane in self.lanes)
+
     # -----------------------------------------------------------------------
     # One strobe and its output
     # -----------------------------------------------------------------------
@@ -467,6 +471,10 @@
             for lane in self.lanes:
                 lane.step()
 
+        # every strobe without an active lane sets NO_LANE, logged when it rises
+        if self.no_lane() and not self.status >> BIT_NO_LANE & 1:
+            self.set_status(n, BIT_NO_LANE)
+
         # lanes
         traces = []
         sum_i = 0
@@ -550,6 +558,10 @@
     def write(self, addr, data):
         if addr == ADDR_STATUS:
             self.status &= ~data & STATUS_MASK
+
+            # the NO_LANE event of the write's own cycle wins over the clear
+            if self.no_lane():
+                self.status |= 1 << BIT_NO_LANE
         elif addr == ADDR_SWAP_TIME_LO:
             self.swap_time = (self.swap_time & ~WORD_MASK) | data
         elif addr == ADDR_SWAP_TIME_HI:
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,7 +14,7 @@
     ADDR_COUNT_HI, ADDR_COUNT_LO, ADDR_ID, ADDR_LANE_ACTIVE, ADDR_STATUS,
     ADDR_SWAP_CTRL, ADDR_SWAP_TIME_HI, ADDR_SWAP_TIME_LO, BIT_CLAMP,
     BIT_EPOCH_CANCEL, BIT_EPOCH_SEEN, BIT_LATE_ARM, BIT_MISSING,
-    BIT_PHASE_ERR, BIT_RELOAD, BIT_SATURATED, BIT_SWAPPED, CTRL_ARM,
+    BIT_NO_LANE, BIT_PHASE_ERR, BIT_RELOAD, BIT_SATURATED, BIT_SWAPPED, CTRL_ARM,
     CTRL_DISARM, CTRL_EPOCH_ARM, EVAL_MASK, ID_VALUE, LANES, OFFSET_DELAY,
     OFFSET_LANE_CTRL, OFFSET_PHASE, SATURATION_DELAY, STATUS_MASK, WARM_UP,
     WORD_MASK, DbrModel, Sample, Transfer, cos_sin, farrow, lane_address,
@@ -43,6 +43,7 @@
 LATE_ARM       = 1 << BIT_LATE_ARM
 EPOCH_CANCEL   = 1 << BIT_EPOCH_CANCEL
 SATURATED      = 1 << BIT_SATURATED
+NO_LANE        = 1 << BIT_NO_LANE
 
 
 def missing(*lanes):
@@ -385,9 +386,9 @@
     active = sum(1 << k for k in enabled)
     case.after(first + WARM_UP + 48)
     case.read(ADDR_LANE_ACTIVE, active)
-    case.read(ADDR_STATUS, SWAPPED | EPOCH_SEEN)
+    case.read(ADDR_STATUS, SWAPPED | EPOCH_SEEN | NO_LANE)
     case.read_count()
-    case.read(ADDR_STATUS, SWAPPED | EPOCH_SEEN, at=second + 48)
+    case.read(ADDR_STATUS, SWAPPED | EPOCH_SEEN | NO_LANE, at=second + 48)
     case.read(ADDR_LANE_ACTIVE, active)
 
     result = evaluate(case)
@@ -458,7 +459,7 @@
 
     case.after(unstow + 48)
     case.read(ADDR_LANE_ACTIVE, 0b1111)
-    case.read(ADDR_STATUS, SWAPPED | EPOCH_SEEN, at=unstow + WARM_UP + 48)
+    case.read(ADDR_STATUS, SWAPPED | EPOCH_SEEN | NO_LANE, at=unstow + WARM_UP + 48)
 
     result = evaluate(case)
     expect_swaps(case, result, [first, stow, unstow])
@@ -492,23 +493,23 @@
 
     # far arm, refused late arm, disarm
     case.after(first + 48)
-    case.read_status(SWAPPED | EPOCH_SEEN)
+    case.read_status(SWAPPED | EPOCH_SEEN | NO_LANE)
     case.arm((1 << 40) + 5)
     case.read(ADDR_SWAP_CTRL, 0b01)
     case.arm(100)
     case.read(ADDR_SWAP_CTRL, 0b01)
     case.read(ADDR_SWAP_TIME_LO, 100)
     case.read(ADDR_SWAP_TIME_HI, 0)
-    case.read_status(LATE_ARM | SWAPPED | EPOCH_SEEN)
+    case.read_status(LATE_ARM | SWAPPED | EPOCH_SEEN | NO_LANE)
     case.clear_status(LATE_ARM)
-    case.read_status(SWAPPED | EPOCH_SEEN)
+    case.read_status(SWAPPED | EPOCH_SEEN | NO_LANE)
     case.transfer(True, ADDR_SWAP_CTRL, CTRL_DISARM | CTRL_EPOCH_ARM | CTRL_ARM)
     case.read(ADDR_SWAP_CTRL, 0)
 
     # refused arm while idle
     case.arm(100)
     case.read(ADDR_SWAP_CTRL, 0)
-    case.read_status(LATE_ARM | SWAPPED | EPOCH_SEEN)
+    case.read_status(LATE_ARM | SWAPPED | EPOCH_SEEN | NO_LANE)
     case.clear_status(LATE_ARM)
 
     # distant swap, SWAP_TIME rewritten
@@ -520,7 +521,7 @@
 
     # arm cancelled by epoch
     case.after(second + 48)
-    case.read_status(SWAPPED | EPOCH_SEEN)
+    case.read_status(SWAPPED | EPOCH_SEEN | NO_LANE)
     case.clear_status()
     case.read_status(0)
     case.program_lane(1, weight=40)
@@ -569,7 +570,7 @@
 
     # bound exactly, one LSB over it
     case.after(live + 48)
-    case.read_status(clamp(3) | SWAPPED | EPOCH_SEEN)
+    case.read_status(clamp(3) | SWAPPED | EPOCH_SEEN | NO_LANE)
     case.clear_status()
 
     # backward and forward jumps
@@ -643,7 +644,7 @@
         case.drop(k, gap, 6)
 
     case.after(live + 48)
-    case.read_status(SWAPPED | EPOCH_SEEN)
+    case.read_status(SWAPPED | EPOCH_SEEN | NO_LANE)
     case.clear_status()
     case.read_status(missing(1), at=lost + 48)
     case.clear_status()
@@ -722,9 +723,9 @@
     # single-bit clears, each followed by what must stay
     events = missing(0, 1, 2, 3) | phase_error(0, 1, 2, 3) | SWAPPED | EPOCH_SEEN
     case.after(stray + 48)
-    case.read_status(events)
+    case.read_status(events | NO_LANE)
     case.clear_status(missing(3))
-    case.read_status(events & ~missing(3))
+    case.read_status(events & ~missing(3) | NO_LANE)
     case.clear_status(0xFFF00000 | missing(0))
     case.read_status(events & ~missing(0, 3))
     for bits in (missing(1), missing(2), phase_error(0), phase_error(1), phase_error(2),
@@ -881,7 +882,7 @@
         burst(b, over, under)
     for k in range(LANES):
         case.program_lane(k, delay_segment(0.5), enable=1, weight=SAT_WEIGHTS[k])
-    case.read_status(EPOCH_SEEN)
+    case.read_status(EPOCH_SEEN | NO_LANE)
     first = case.swap_soon()
     live = first + WARM_UP
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,6 +12,8 @@
 
 import dbr_model as dbr
 
+NO_LANE = 1 << dbr.BIT_NO_LANE
+
 
 def idle_samples(length, epochs=(0,)):
     return [dbr.Sample([0] * dbr.LANES, [0] * dbr.LANES, valid=0xF, epoch=n in epochs)
@@ -120,14 +122,14 @@
     trace = result.trace[1300][0]
     assert trace.clamped
     assert (trace.pointer, trace.mu, trace.base) == ((1300 - 1020) % 1024, 0, 280)
-    assert result.reads[5] & dbr.STATUS_MASK == (1 << 8) | (1 << 16) | (1 << 19)
+    assert result.reads[5] & dbr.STATUS_MASK == (1 << 8) | (1 << 16) | (1 << 19) | NO_LANE
 
 
 def test_bound_itself_is_not_clamped():
     result = clamp_run(1020 << 46)
     assert not result.trace[1300][0].clamped
     assert result.trace[1300][0].base == 280
-    assert result.reads[5] == (1 << 16) | (1 << 19)
+    assert result.reads[5] == (1 << 16) | (1 << 19) | NO_LANE
 
 
 def test_quarter_sample_delay():
@@ -183,7 +185,7 @@
         (40, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
         (41, dbr.ADDR_SWAP_CTRL, None),
     ])
-    assert result.reads[2] == (1 << 17) | (1 << 19)
+    assert result.reads[2] == (1 << 17) | (1 << 19) | NO_LANE
     assert result.reads[3] == 0
     assert result.reads[6] == 1
     assert result.swaps == [42]
@@ -198,7 +200,7 @@
         (32, dbr.ADDR_STATUS, None),
     ])
     assert result.reads[3] == 0
-    assert result.reads[4] == (1 << 17) | (1 << 19)
+    assert result.reads[4] == (1 << 17) | (1 << 19) | NO_LANE
     assert result.swaps == []
 
 
@@ -211,8 +213,8 @@
         (40, dbr.ADDR_STATUS, 1 << 17),
         (41, dbr.ADDR_STATUS, None),
     ])
-    assert result.reads[3] == 1 << 17
-    assert result.reads[5] == 0
+    assert result.reads[3] == (1 << 17) | NO_LANE
+    assert result.reads[5] == NO_LANE
 
 
 def test_epoch_arm_for_count_zero():
@@ -227,7 +229,7 @@
     ])
     assert result.reads[2] == 0b10
     assert result.swaps == [100]
-    assert result.reads[6] == (1 << 16) | (1 << 18) | (1 << 19)
+    assert result.reads[6] == (1 << 16) | (1 << 18) | (1 << 19) | NO_LANE
 
 
 # ===========================================================================
@@ -342,4 +344,83 @@
         samples[n].q = [-128] * dbr.LANES
     result = run(samples, [(380, dbr.ADDR_STATUS, None)])
     assert result.saturated == []
-    assert result.reads[0] == 1 << dbr.BIT_EPOCH_SEEN
+    assert result.reads[0] == (1 << dbr.BIT_EPOCH_SEEN) | NO_LANE
+
+
+# ===========================================================================
+# No active lane
+# ===========================================================================
+
+def lane_run(transfers, enable_at=100, disable_at=None):
+    """Lane 0 enabled by a swap at enable_at, all lanes off again at disable_at."""
+    setup = [
+        (10, dbr.lane_address(0, dbr.OFFSET_LANE_CTRL), 0x4001),
+        (11, dbr.ADDR_SWAP_TIME_LO, enable_at),
+        (12, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
+    ]
+    if disable_at is not None:
+        setup += [
+            (enable_at + 10, dbr.lane_address(0, dbr.OFFSET_LANE_CTRL), 0x4000),
+            (enable_at + 11, dbr.ADDR_SWAP_TIME_LO, disable_at),
+            (enable_at + 12, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
+        ]
+    return run(idle_samples(600), setup + list(transfers)), len(setup)
+
+
+def test_no_lane_from_the_first_strobe():
+    result = run(idle_samples(40), [(0, dbr.ADDR_STATUS, None), (1, dbr.ADDR_LANE_ACTIVE, None)])
+    assert result.reads[0] == (1 << dbr.BIT_EPOCH_SEEN) | NO_LANE
+    assert result.reads[1] == 0
+    assert (0, dbr.BIT_NO_LANE) in result.events
+
+
+def test_clear_with_a_lane_active_clears_no_lane():
+    result, first = lane_run([
+        (90, dbr.ADDR_STATUS, None),
+        (150, dbr.ADDR_STATUS, NO_LANE),
+        (151, dbr.ADDR_STATUS, None),
+        (200, dbr.ADDR_STATUS, None),
+    ])
+    assert result.swaps == [100]
+    assert result.reads[first] & NO_LANE
+    assert not result.reads[first + 2] & NO_LANE
+    assert not result.reads[first + 3] & NO_LANE
+
+
+def test_clear_while_no_lane_is_active_leaves_it_set():
+    result, first = lane_run([
+        (50, dbr.ADDR_STATUS, dbr.STATUS_MASK),
+        (51, dbr.ADDR_STATUS, None),
+        (99, dbr.ADDR_STATUS, NO_LANE),
+        (120, dbr.ADDR_STATUS, None),
+    ])
+    assert result.reads[first + 1] == NO_LANE
+    assert result.reads[first + 3] == (1 << dbr.BIT_SWAPPED) | NO_LANE
+
+
+def test_clear_at_the_enabling_swap_clears_no_lane():
+    result, first = lane_run([
+        (100, dbr.ADDR_STATUS, NO_LANE),
+        (120, dbr.ADDR_STATUS, None),
+    ])
+    assert result.reads[first + 1] == (1 << dbr.BIT_SWAPPED) | (1 << dbr.BIT_EPOCH_SEEN)
+
+
+def test_no_lane_sets_again_after_the_last_lane_is_disabled():
+    result, first = lane_run([
+        (150, dbr.ADDR_STATUS, dbr.STATUS_MASK),
+        (160, dbr.ADDR_STATUS, None),
+        (310, dbr.ADDR_STATUS, None),
+        (320, dbr.ADDR_LANE_ACTIVE, None),
+    ], disable_at=300)
+    assert result.swaps == [100, 300]
+    assert result.reads[first + 1] == 0
+    assert result.reads[first + 2] == (1 << dbr.BIT_SWAPPED) | NO_LANE
+    assert result.reads[first + 3] == 0
+
+
+def test_core_reset_clears_no_lane():
+    model = dbr.DbrModel()
+    model.status = NO_LANE | (1 << dbr.BIT_SWAPPED)
+    model.core_reset()
+    assert model.read(dbr.ADDR_STATUS) == 0

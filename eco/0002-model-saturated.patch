Release 1.2, model: STATUS bit 20 SATURATED

The model records SATURATED for output n at strobe n + 12, ahead of that
strobe's transfers, because the output leaves in the off cycle after
strobe n + 11. A transfer landing at strobe m is performed in its sampling
cycle or the off cycle after it, so a clearing write or a read landing at
n + 11 meets the event in its own cycle or precedes it (the event wins, the
read returns the value before it), and one landing at n + 12 or later sees
the bit set. An output is saturated when round_saturate limited its I or Q;
a sum that rounds exactly to 32,767 or -32,768 is not. STATUS_MASK covers
bit 20. core_reset() clears the bit with every other core register, and a
cfg_rst_n has no core state to touch.

Samples gain a BIST flag (BIST enabled in the read staging cycle of that
strobe's output). A flagged strobe empties every window and silences every
lane for itself and the 1,024 outputs after it, so outputs decided before
BIST still leave and can set SATURATED.

gen_cases.py writes the new case tests/cases/saturation and its
pulse.hex, the pulses and the STATUS access table of the testbench's
cycle-exact part. The BIST flag is bit 69 of a stim.hex word.

diff --git a/model/dbr_model.py b/model/dbr_model.py
index 0a0bda7..22fb875 100644
--- a/model/dbr_model.py
+++ b/model/dbr_model.py
@@ -58,7 +58,12 @@ BIT_SWAPPED       = 16
 BIT_LATE_ARM      = 17
 BIT_EPOCH_CANCEL  = 18
 BIT_EPOCH_SEEN    = 19
-STATUS_MASK       = (1 << 20) - 1
+BIT_SATURATED     = 20
+STATUS_MASK       = (1 << 21) - 1
+
+# Output n leaves in the off cycle after strobe n + 11, so its SATURATED
+# event is recorded at strobe n + 12, ahead of that strobe's transfers.
+SATURATION_DELAY  = 12
 
 # arm states
 ARM_IDLE          = "idle"
@@ -158,6 +163,10 @@ def round_saturate(total):
     return max(-32768, min(32767, value))
 
 
+def limited(total):
+    return round_saturate(total) != (total + 32) >> 6
+
+
 # ===========================================================================
 # Polynomial evaluator
 # ===========================================================================
@@ -236,6 +245,7 @@ class Lane:
         self.enable = 0
         self.weight = 0
         self.enabled_at = None
+        self.bist_at = None
         self.window = Window()
 
     def swap(self, n):
@@ -254,6 +264,9 @@ class Lane:
     def live(self, n):
         return bool(self.enable) and n >= self.enabled_at + WARM_UP
 
+    def quiet(self, n):
+        return self.bist_at is None or n > self.bist_at + WARM_UP
+
     # shadow register access
     def write(self, offset, data):
         if offset == OFFSET_LANE_CTRL:
@@ -299,6 +312,7 @@ class Sample:
     valid: int = 0
     epoch: bool = False
     offvalid: int = 0
+    bist: bool = False
 
 
 @dataclass
@@ -334,6 +348,7 @@ class RunResult:
     trace: list = field(default_factory=list)
     events: list = field(default_factory=list)
     swaps: list = field(default_factory=list)
+    saturated: list = field(default_factory=list)
     live_starts: list = field(default_factory=list)
     enables: list = field(default_factory=list)
 
@@ -352,8 +367,14 @@ class DbrModel:
         self.status = 0
         self.count_latch = 0
         self.current = 0
+        self.saturation_due = set()
         self.lanes = [Lane() for _ in range(LANES)]
 
+    # core_rst_n clears every core register, STATUS included. cfg_rst_n
+    # touches no core register, so it has no method here.
+    def core_reset(self):
+        self.__init__()
+
     # -----------------------------------------------------------------------
     # Run over a vector set
     # -----------------------------------------------------------------------
@@ -409,6 +430,11 @@ class DbrModel:
         sample = self.samples[n]
         self.current = n
 
+        # saturated output leaving now
+        if n in self.saturation_due:
+            self.saturation_due.discard(n)
+            self.set_status(n, BIT_SATURATED)
+
         # counter and epoch
         if sample.epoch:
             self.count = 0
@@ -461,6 +487,9 @@ class DbrModel:
         # combiner
         beam = (round_saturate(sum_i), round_saturate(sum_q))
         self.result.outputs.append(beam)
+        if limited(sum_i) or limited(sum_q):
+            self.result.saturated.append(n)
+            self.saturation_due.add(n + SATURATION_DELAY)
         self.result.trace.append(traces)
 
     def lane_output(self, n, k, lane):
@@ -485,7 +514,12 @@ class DbrModel:
             if live and not valid:
                 self.set_status(n, BIT_RELOAD + k)
 
-        contributes = bool(lane.enable) and live and valid
+        # BIST empties the window and silences the lane for 1,024 outputs
+        if self.samples[n].bist:
+            lane.bist_at = n
+            lane.window.clear()
+
+        contributes = bool(lane.enable) and live and valid and lane.quiet(n)
         gi = 0
         gq = 0
         if contributes:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 83b8ca9..073fb30 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,10 +14,11 @@ from dbr_model import (
     ADDR_COUNT_HI, ADDR_COUNT_LO, ADDR_ID, ADDR_LANE_ACTIVE, ADDR_STATUS,
     ADDR_SWAP_CTRL, ADDR_SWAP_TIME_HI, ADDR_SWAP_TIME_LO, BIT_CLAMP,
     BIT_EPOCH_CANCEL, BIT_EPOCH_SEEN, BIT_LATE_ARM, BIT_MISSING,
-    BIT_PHASE_ERR, BIT_RELOAD, BIT_SWAPPED, CTRL_ARM, CTRL_DISARM,
-    CTRL_EPOCH_ARM, EVAL_MASK, ID_VALUE, LANES, OFFSET_DELAY,
-    OFFSET_LANE_CTRL, OFFSET_PHASE, STATUS_MASK, WARM_UP, WORD_MASK,
-    DbrModel, Sample, Transfer, cos_sin, lane_address,
+    BIT_PHASE_ERR, BIT_RELOAD, BIT_SATURATED, BIT_SWAPPED, CTRL_ARM,
+    CTRL_DISARM, CTRL_EPOCH_ARM, EVAL_MASK, ID_VALUE, LANES, OFFSET_DELAY,
+    OFFSET_LANE_CTRL, OFFSET_PHASE, SATURATION_DELAY, STATUS_MASK, WARM_UP,
+    WORD_MASK, DbrModel, Sample, Transfer, cos_sin, farrow, lane_address,
+    limited, rotate,
 )
 
 # ===========================================================================
@@ -41,6 +42,7 @@ SWAPPED        = 1 << BIT_SWAPPED
 EPOCH_SEEN     = 1 << BIT_EPOCH_SEEN
 LATE_ARM       = 1 << BIT_LATE_ARM
 EPOCH_CANCEL   = 1 << BIT_EPOCH_CANCEL
+SATURATED      = 1 << BIT_SATURATED
 
 
 def missing(*lanes):
@@ -825,6 +827,199 @@ def case_random():
     return case, result
 
 
+# ===========================================================================
+# Beam saturation
+# ===========================================================================
+
+HALF_SAMPLE    = 512
+SAT_WEIGHTS    = (255, 255, 255, 7)
+SAT_SPACING    = 140
+OVERSHOOT      = (-128, 127, 127, -128)
+UNDERSHOOT     = (127, -128, -128, 127)
+
+
+def lane_terms(lane, i_taps, q_taps):
+    """GI and GQ of one lane at half a sample of delay and phase 0."""
+    ri, rq = rotate(farrow(*i_taps, HALF_SAMPLE), farrow(*q_taps, HALF_SAMPLE), 0)
+    return ri * SAT_WEIGHTS[lane], rq * SAT_WEIGHTS[lane]
+
+
+def exact_burst(target, rng):
+    """I taps per lane whose sum rounds to target exactly, Q taps zero."""
+    zero = (0, 0, 0, 0)
+    for _ in range(20000):
+        scale = rng.randint(100, 128)
+        taps = [tuple(max(-128, min(127, t * scale // 128)) * (1 if target > 0 else -1)
+                      for t in OVERSHOOT) for _ in range(3)]
+        base = sum(lane_terms(k, taps[k], zero)[0] for k in range(3))
+        for value in range(-128, 128):
+            last = (rng.randint(-128, 127), value, value, rng.randint(-128, 127))
+            total = base + lane_terms(3, last, zero)[0]
+            if (total + 32) >> 6 == target and not limited(total):
+                return taps + [last]
+    raise CaseError(f"saturation: no burst rounds to {target}")
+
+
+def case_saturation():
+    case = Case("saturation", 2850, seed=83)
+    case.tones(gain=(10, 20), noise=4)
+    rng = case.rng
+    plans = []
+
+    def burst(b, i_taps=None, q_taps=None, lanes=range(LANES)):
+        for k in lanes:
+            for offset, n in enumerate(range(b - 2, b + 2)):
+                sample = case.samples[n]
+                sample.i[k] = i_taps[k][offset] if i_taps else 0
+                sample.q[k] = q_taps[k][offset] if q_taps else 0
+
+    over = [OVERSHOOT] * LANES
+    under = [UNDERSHOOT] * LANES
+
+    # clipping input while every lane is disabled
+    for b in (40, 100, 160, 220):
+        burst(b, over, under)
+    for k in range(LANES):
+        case.program_lane(k, delay_segment(0.5), enable=1, weight=SAT_WEIGHTS[k])
+    case.read_status(EPOCH_SEEN)
+    first = case.swap_soon()
+    live = first + WARM_UP
+
+    # one event of each kind, each between a clear and a read
+    kinds = [("i+", over, None), ("q-", None, under), ("both", over, under),
+             ("exact+", exact_burst(32767, rng), None), ("exact-", exact_burst(-32768, rng), None)]
+    b = live + 100
+    for kind, i_taps, q_taps in kinds:
+        case.clear_status(at=b - 60)
+        burst(b, i_taps, q_taps)
+        plans.append((kind, b))
+        case.read_status(0 if kind.startswith("exact") else SATURATED, at=b + 30)
+        b += SAT_SPACING
+
+    # input stops after a clipped output, then the clear
+    burst(b, over, None)
+    plans.append(("i+", b))
+    stop = b + 4
+    for n in range(stop, stop + 120):
+        case.samples[n].valid = 0
+        case.samples[n].i = [0] * LANES
+        case.samples[n].q = [0] * LANES
+    case.read_status(SATURATED | missing(0, 1, 2, 3), mask=SATURATED, at=b + 30)
+    case.clear_status(at=b + 62)
+    case.read_status(missing(0, 1, 2, 3), at=b + 94)
+    case.clear_status(at=stop + 150)
+
+    # BIST enabled with clipped outputs in flight
+    bist = stop + 350
+    case.read_status(0, mask=SATURATED, at=bist - 80)
+    for b in (bist - 9, bist - 2, bist + 5, bist + 12, bist + 90, bist + 130):
+        burst(b, over if b % 2 else None, None if b % 2 else under)
+    for b in (bist - 9, bist - 2):
+        plans.append(("i+" if b % 2 else "q-", b))
+    for n in range(bist, bist + 20):
+        case.samples[n].bist = True
+    case.read_status(SATURATED, mask=SATURATED, at=bist + 40)
+    case.clear_status(at=bist + 72)
+    case.read_status(0, mask=SATURATED, at=bist + 170)
+
+    result = evaluate(case)
+    expect_swaps(case, result, [first])
+
+    # each planned output clips as planned, nothing else clips
+    classes = {}
+    for n, (i, q) in enumerate(result.outputs):
+        i_limited = i in (32767, -32768) and n in result.saturated
+        q_limited = q in (32767, -32768) and n in result.saturated
+        if n in result.saturated:
+            classes[n] = ("both" if i_limited and q_limited
+                          else "i+" if i == 32767 else "i-" if i == -32768
+                          else "q+" if q == 32767 else "q-")
+    for kind, b in plans:
+        if kind == "exact+":
+            if result.outputs[b][0] != 32767 or b in result.saturated:
+                raise CaseError(f"saturation: output {b} is {result.outputs[b]}, planned 32767 unsaturated")
+        elif kind == "exact-":
+            if result.outputs[b][0] != -32768 or b in result.saturated:
+                raise CaseError(f"saturation: output {b} is {result.outputs[b]}, planned -32768 unsaturated")
+        elif classes.pop(b, None) != kind:
+            raise CaseError(f"saturation: output {b} is {result.outputs[b]}, planned {kind}")
+    if classes:
+        raise CaseError(f"saturation: outputs {sorted(classes)} clip unplanned")
+    return case, result
+
+
+# ===========================================================================
+# Saturation pulses for cycle-exact transfers
+# ===========================================================================
+
+PULSE_CTRL     = 0xFF01
+PULSE_PHASE_HI = (128 << 46) >> 32
+PULSE_BASE_I   = (12, -9, 20, 5)
+PULSE_BASE_Q   = (-7, 15, 3, -11)
+PULSE_I_CLIP   = ((127, 127, 127, 127), (127, 127, 127, 127))
+PULSE_Q_CLIP   = ((127, 127, 127, 127), (-128, -128, -128, -128))
+PULSE_AT       = 1400
+PULSE_LENGTH   = 1500
+
+# Cycle d after the beam_valid cycle of output n falls in strobe n + 11 + (d + 1) // 2.
+PULSE_TRANSFERS = [
+    # write, cycle after the output's beam_valid cycle
+    (True, 0), (True, 1), (True, 2), (True, 3), (False, 0), (False, 1),
+]
+
+
+def pulse_run(pulse, transfers=()):
+    """Four lanes at delay 0, a quarter turn of phase and weight 255, one pulse at PULSE_AT."""
+    samples = [Sample(list(PULSE_BASE_I), list(PULSE_BASE_Q), valid=0xF)
+               for _ in range(PULSE_LENGTH)]
+    samples[0].epoch = True
+    samples[PULSE_AT] = Sample(list(pulse[0]), list(pulse[1]), valid=0xF)
+    setup = []
+    for k in range(LANES):
+        setup.append(Transfer(0, True, lane_address(k, OFFSET_PHASE + 1), PULSE_PHASE_HI))
+        setup.append(Transfer(0, True, lane_address(k, OFFSET_LANE_CTRL), PULSE_CTRL))
+    setup.append(Transfer(0, True, ADDR_SWAP_TIME_LO, 100))
+    setup.append(Transfer(0, True, ADDR_SWAP_CTRL, CTRL_ARM))
+    landings = [10 + j for j in range(len(setup))]
+    for write, cycle in transfers:
+        landing = PULSE_AT + SATURATION_DELAY - 1 + (cycle + 1) // 2
+        setup.append(Transfer(0, write, ADDR_STATUS, STATUS_MASK if write else 0))
+        landings.append(landing)
+    setup.append(Transfer(0, False, ADDR_STATUS))
+    landings.append(PULSE_LENGTH - 1)
+    result = DbrModel().run(samples, setup, landings)
+    return result, result.reads[len(setup) - 1]
+
+
+def pulse_words():
+    def lanes_word(values):
+        return sum((v & 0xFF) << (8 * k) for k, v in enumerate(values))
+
+    def beam_word(beam):
+        return (beam[1] & 0xFFFF) << 16 | (beam[0] & 0xFFFF)
+
+    words = [PULSE_CTRL, PULSE_PHASE_HI, lanes_word(PULSE_BASE_I), lanes_word(PULSE_BASE_Q)]
+    beams = []
+    for pulse in (PULSE_I_CLIP, PULSE_Q_CLIP):
+        words += [lanes_word(pulse[0]), lanes_word(pulse[1])]
+        result, _ = pulse_run(pulse)
+        if result.saturated != [PULSE_AT]:
+            raise CaseError(f"pulse: outputs {result.saturated} saturate, planned {PULSE_AT}")
+        beams.append(result.outputs[PULSE_AT])
+    background = result.outputs[PULSE_AT - 1]
+    if result.outputs[PULSE_AT + 1] != background:
+        raise CaseError("pulse: the beam around the pulse is not constant")
+    words += [beam_word(background)] + [beam_word(beam) for beam in beams]
+
+    # status after each transfer, or the word it read
+    words.append(len(PULSE_TRANSFERS))
+    for write, cycle in PULSE_TRANSFERS:
+        result, after = pulse_run(PULSE_I_CLIP, [(write, cycle)])
+        value = after if write else result.reads[min(result.reads)]
+        words.append(int(write) << 8 | (value >> BIT_SATURATED & 1) << 4 | cycle)
+    return words
+
+
 # ===========================================================================
 # Files
 # ===========================================================================
@@ -836,6 +1031,7 @@ def stim_word(sample):
         word |= (sample.q[k] & 0xFF) << (16 * k + 8)
     word |= (sample.valid & 0xF) << 64
     word |= int(sample.epoch) << 68
+    word |= int(sample.bist) << 69
     word |= (sample.offvalid & 0xF) << 72
     return word
 
@@ -886,12 +1082,15 @@ def main():
         ("phase",    case_phase,                                  False),
         ("bounds",   case_bounds,                                 False),
         ("random",   case_random,                                 False),
+        ("saturation", case_saturation,                           False),
     ]
     for name, build, idle in builders:
         case, result = build()
         distinct = check_activity(case, result, idle)
         saturated = sum(1 for i, q in result.outputs if 32767 in (abs(i), abs(q)) or -32768 in (i, q))
         write_case(args.out, case, result)
+        if name == "saturation":
+            write_hex(os.path.join(args.out, name, "pulse.hex"), [f"{w:08x}" for w in pulse_words()])
         print(f"{name:9s} N={case.length:5d} M={len(case.transfers):3d}"
               f" swaps={result.swaps} distinct={distinct} saturated={saturated}")
 
diff --git a/model/test_model.py b/model/test_model.py
index 71b1145..17b808b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -248,3 +248,98 @@ def test_off_cycle_valid_at_acquisition_is_refused():
             (48, dbr.ADDR_SWAP_TIME_LO, 200),
             (80, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
         ])
+
+
+# ===========================================================================
+# Beam saturation status
+# ===========================================================================
+
+SATURATED = 1 << dbr.BIT_SATURATED
+CLIP_AT   = 1300
+
+
+def test_rounding_to_the_limits_is_not_limited():
+    assert not dbr.limited(32767 * 64 + 31)
+    assert dbr.limited(32767 * 64 + 32)
+    assert not dbr.limited(-32768 * 64 - 32)
+    assert dbr.limited(-32768 * 64 - 33)
+
+
+def clip_run(pulse_i, pulse_q, transfers=(), bist=()):
+    """Four lanes at delay 0, a quarter turn and weight 255, live from 1,224 on."""
+    samples = idle_samples(1400)
+    samples[CLIP_AT].i = [pulse_i] * dbr.LANES
+    samples[CLIP_AT].q = [pulse_q] * dbr.LANES
+    for n in bist:
+        samples[n].bist = True
+    setup = []
+    for k in range(dbr.LANES):
+        setup.append((10 + 2 * k, dbr.lane_address(k, dbr.OFFSET_PHASE + 1), 1 << 21))
+        setup.append((11 + 2 * k, dbr.lane_address(k, dbr.OFFSET_LANE_CTRL), 0xFF01))
+    setup.append((30, dbr.ADDR_SWAP_TIME_LO, 200))
+    setup.append((31, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM))
+    setup.append((1250, dbr.ADDR_STATUS, dbr.STATUS_MASK))
+    return run(samples, setup + list(transfers)), len(setup)
+
+
+def test_clip_on_i_sets_saturated_when_the_output_leaves():
+    result, first = clip_run(127, 127, [
+        (CLIP_AT + 11, dbr.ADDR_STATUS, None),
+        (CLIP_AT + 12, dbr.ADDR_STATUS, None),
+    ])
+    assert result.outputs[CLIP_AT][0] == 32767
+    assert result.saturated == [CLIP_AT]
+    assert result.reads[first] == 0
+    assert result.reads[first + 1] == SATURATED
+
+
+def test_clip_on_q_alone():
+    result, first = clip_run(127, -128, [(1380, dbr.ADDR_STATUS, None)])
+    assert result.outputs[CLIP_AT][1] == -32768
+    assert -32768 < result.outputs[CLIP_AT][0] < 32767
+    assert result.reads[first] == SATURATED
+
+
+def test_event_wins_over_a_clear_in_its_cycle():
+    # landing CLIP_AT + 11 holds the output's beam_valid cycle, CLIP_AT + 12 the two after it
+    held, first = clip_run(127, 127, [
+        (CLIP_AT + 11, dbr.ADDR_STATUS, SATURATED),
+        (1380, dbr.ADDR_STATUS, None),
+    ])
+    cleared, _ = clip_run(127, 127, [
+        (CLIP_AT + 12, dbr.ADDR_STATUS, SATURATED),
+        (1380, dbr.ADDR_STATUS, None),
+    ])
+    assert held.reads[first + 1] == SATURATED
+    assert cleared.reads[first + 1] == 0
+
+
+def test_unclipped_pulse_sets_nothing():
+    result, first = clip_run(60, 60, [(1380, dbr.ADDR_STATUS, None)])
+    assert result.saturated == []
+    assert result.reads[first] == 0
+
+
+def test_output_decided_before_bist_still_sets_saturated():
+    kept, first = clip_run(127, 127, [(1380, dbr.ADDR_STATUS, None)], bist=range(CLIP_AT + 1, CLIP_AT + 20))
+    silenced, _ = clip_run(127, 127, [(1380, dbr.ADDR_STATUS, None)], bist=range(CLIP_AT, CLIP_AT + 20))
+    assert kept.reads[first] & SATURATED
+    assert silenced.outputs[CLIP_AT] == (0, 0)
+    assert not silenced.reads[first] & SATURATED
+
+
+def test_core_reset_clears_saturated():
+    model = dbr.DbrModel()
+    model.status = SATURATED | (1 << dbr.BIT_SWAPPED)
+    model.core_reset()
+    assert model.read(dbr.ADDR_STATUS) == 0
+
+
+def test_disabled_lanes_never_saturate():
+    samples = idle_samples(400)
+    for n in range(100, 300, 7):
+        samples[n].i = [127] * dbr.LANES
+        samples[n].q = [-128] * dbr.LANES
+    result = run(samples, [(380, dbr.ADDR_STATUS, None)])
+    assert result.saturated == []
+    assert result.reads[0] == 1 << dbr.BIT_EPOCH_SEEN

# ===========================================================================
# test_model.py : hand-worked checks of the reference model
# ===========================================================================

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dbr_model as dbr


def idle_samples(length, epochs=(0,)):
    return [dbr.Sample([0] * dbr.LANES, [0] * dbr.LANES, valid=0xF, epoch=n in epochs)
            for n in range(length)]


def run(samples, writes):
    """Each write is (landing, addr, data); a data of None is a read."""
    transfers = [dbr.Transfer(landing, data is not None, addr, data or 0)
                 for landing, addr, data in writes]
    return dbr.DbrModel().run(samples, transfers, [t.start for t in transfers])


# ===========================================================================
# Farrow interpolator
# ===========================================================================

def test_farrow_at_mu_zero_is_sixteen_x0():
    rng = random.Random(3)
    for _ in range(2000):
        taps = [rng.randint(-128, 127) for _ in range(4)]
        assert dbr.farrow(*taps, 0) == 16 * taps[1]


def test_farrow_half_way():
    # v2 = -64, v1 = 192, a = 160, y = 81920
    assert dbr.farrow(0, 0, 64, 0, 512) == 640


def test_farrow_negative_floor():
    # v2 = 2, v1 = -3, a = floor(2 * 1 / 1024) - 3 = -3, y = -3, F = floor(-3 / 128)
    assert dbr.farrow(0, 0, -1, 1, 1) == -1


# ===========================================================================
# Sine table
# ===========================================================================

def test_table_end_values():
    assert dbr.SINE_TABLE[0] == 6
    assert dbr.SINE_TABLE[255] == 2047
    assert all(0 < entry <= 2047 for entry in dbr.SINE_TABLE)


def test_quadrant_symmetry():
    for k in range(1024):
        c, s = dbr.cos_sin(k)
        c90, s90 = dbr.cos_sin((k + 256) % 1024)
        assert (c90, s90) == (-s, c)
        assert dbr.cos_sin(1023 - k) == (c, -s)


def test_rotator_quarter_turn():
    # index 256 is a quarter turn and half a step, c = -6 and s = 2047
    assert dbr.rotate(1000, 0, 256) == (-3, -1000)
    assert dbr.rotate(0, 1000, 256) == (999, -3)


# ===========================================================================
# Combiner
# ===========================================================================

def test_round_half_up():
    assert dbr.round_saturate(31) == 0
    assert dbr.round_saturate(32) == 1
    assert dbr.round_saturate(-32) == 0
    assert dbr.round_saturate(-33) == -1
    assert dbr.round_saturate(96) == 2
    assert dbr.round_saturate(-96) == -1


def test_saturation():
    assert dbr.round_saturate((1 << 23) - 1) == 32767
    assert dbr.round_saturate(-(1 << 23)) == -32768
    assert dbr.round_saturate(32767 * 64 + 31) == 32767


# ===========================================================================
# Evaluator, clamp and window
# ===========================================================================

def test_second_difference_sign_extends():
    evaluator = dbr.Evaluator()
    evaluator.load(1 << 20, 0, 0xFFFFFFFF)
    evaluator.step()
    evaluator.step()
    assert evaluator.value == (1 << 20) - 1
    assert evaluator.first == dbr.EVAL_MASK - 1


def clamp_run(delay_value):
    samples = idle_samples(1400)
    result = run(samples, [
        (16, 0x20, delay_value & 0xFFFFFFFF),
        (48, 0x21, delay_value >> 32),
        (80, 0x2A, 0x101),
        (112, dbr.ADDR_SWAP_TIME_LO, 200),
        (144, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
        (1350, dbr.ADDR_STATUS, None),
    ])
    return result


def test_clamp_one_lsb_over_bound():
    result = clamp_run((1020 << 46) + (1 << 16))
    trace = result.trace[1300][0]
    assert trace.clamped
    assert (trace.pointer, trace.mu, trace.base) == ((1300 - 1020) % 1024, 0, 280)
    assert result.reads[5] & dbr.STATUS_MASK == (1 << 8) | (1 << 16) | (1 << 19)


def test_bound_itself_is_not_clamped():
    result = clamp_run(1020 << 46)
    assert not result.trace[1300][0].clamped
    assert result.trace[1300][0].base == 280
    assert result.reads[5] == (1 << 16) | (1 << 19)


def test_quarter_sample_delay():
    result = clamp_run(1 << 44)
    trace = result.trace[1300][0]
    assert (trace.base, trace.mu) == (1299, 768)


def test_delay_fraction_step_moves_mu():
    # D = 120 + 300/1024 exactly, then one LSB of D more
    at_step = (120 << 46) + (300 << 36)
    trace = clamp_run(at_step + (1 << 16) - 1).trace[1300][0]
    assert (trace.base, trace.mu) == (1179, 724)
    trace = clamp_run(at_step + (1 << 16)).trace[1300][0]
    assert (trace.base, trace.mu) == (1179, 723)


def test_window_rows():
    window = dbr.Window()
    assert window.advance(100) == (False, (1, 2))
    assert window.state == dbr.HALF
    assert window.advance(100) == (True, (-1, 0))
    assert window.state == dbr.FULL
    assert window.advance(100) == (True, ())
    assert window.advance(101) == (True, (2,))
    assert window.advance(103) == (True, (1, 2))
    assert window.advance(106) == (False, (1, 2))
    assert window.advance(107) == (True, (-1, 2))
    assert window.advance(1) == (False, (1, 2))
    assert window.advance(3) == (True, (1, 2))
    assert window.advance(2) == (False, (1, 2))


def test_window_wraps_at_buffer_end():
    window = dbr.Window()
    window.advance(1022)
    assert window.advance(0) == (True, (1, 2))
    assert window.advance(1) == (True, (2,))


# ===========================================================================
# Swap arming
# ===========================================================================

def test_late_arm_by_one():
    # counts equal sample numbers after the epoch on sample 0
    result = run(idle_samples(200), [
        (20, dbr.ADDR_SWAP_TIME_LO, 21),
        (20, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
        (21, dbr.ADDR_STATUS, None),
        (22, dbr.ADDR_SWAP_CTRL, None),
        (40, dbr.ADDR_SWAP_TIME_LO, 42),
        (40, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
        (41, dbr.ADDR_SWAP_CTRL, None),
    ])
    assert result.reads[2] == (1 << 17) | (1 << 19)
    assert result.reads[3] == 0
    assert result.reads[6] == 1
    assert result.swaps == [42]


def test_refused_arm_while_idle_stays_idle():
    result = run(idle_samples(200), [
        (20, dbr.ADDR_SWAP_TIME_LO, 10),
        (20, dbr.ADDR_SWAP_CTRL, dbr.CTRL_DISARM),
        (30, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
        (31, dbr.ADDR_SWAP_CTRL, None),
        (32, dbr.ADDR_STATUS, None),
    ])
    assert result.reads[3] == 0
    assert result.reads[4] == (1 << 17) | (1 << 19)
    assert result.swaps == []


def test_status_clears_written_bits_only():
    result = run(idle_samples(200), [
        (20, dbr.ADDR_SWAP_TIME_LO, 10),
        (20, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
        (30, dbr.ADDR_STATUS, 0xFFF00000 | (1 << 19)),
        (31, dbr.ADDR_STATUS, None),
        (40, dbr.ADDR_STATUS, 1 << 17),
        (41, dbr.ADDR_STATUS, None),
    ])
    assert result.reads[3] == 1 << 17
    assert result.reads[5] == 0


def test_epoch_arm_for_count_zero():
    result = run(idle_samples(200, epochs=(0, 100, 150)), [
        (20, dbr.ADDR_SWAP_TIME_LO, 0),
        (20, dbr.ADDR_SWAP_CTRL, dbr.CTRL_EPOCH_ARM | dbr.CTRL_ARM),
        (21, dbr.ADDR_SWAP_CTRL, None),
        (120, dbr.ADDR_SWAP_TIME_LO, 100),
        (120, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
        (130, dbr.ADDR_SWAP_TIME_LO, 0),
        (160, dbr.ADDR_STATUS, None),
    ])
    assert result.reads[2] == 0b10
    assert result.swaps == [100]
    assert result.reads[6] == (1 << 16) | (1 << 18) | (1 << 19)


# ===========================================================================
# Checks that must fire
# ===========================================================================

def test_range_check_fires():
    with pytest.raises(dbr.RangeError):
        dbr.farrow(-300, 300, 300, -300, 0)


def test_off_cycle_valid_at_acquisition_is_refused():
    samples = idle_samples(300)
    samples[203].offvalid = 1
    with pytest.raises(dbr.StimulusError):
        run(samples, [
            (16, 0x2A, 0x101),
            (48, dbr.ADDR_SWAP_TIME_LO, 200),
            (80, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM),
        ])


# ===========================================================================
# Beam saturation status
# ===========================================================================

SATURATED = 1 << dbr.BIT_SATURATED
CLIP_AT   = 1300


def test_rounding_to_the_limits_is_not_limited():
    assert not dbr.limited(32767 * 64 + 31)
    assert dbr.limited(32767 * 64 + 32)
    assert not dbr.limited(-32768 * 64 - 32)
    assert dbr.limited(-32768 * 64 - 33)


def clip_run(pulse_i, pulse_q, transfers=(), bist=()):
    """Four lanes at delay 0, a quarter turn and weight 255, live from 1,224 on."""
    samples = idle_samples(1400)
    samples[CLIP_AT].i = [pulse_i] * dbr.LANES
    samples[CLIP_AT].q = [pulse_q] * dbr.LANES
    for n in bist:
        samples[n].bist = True
    setup = []
    for k in range(dbr.LANES):
        setup.append((10 + 2 * k, dbr.lane_address(k, dbr.OFFSET_PHASE + 1), 1 << 21))
        setup.append((11 + 2 * k, dbr.lane_address(k, dbr.OFFSET_LANE_CTRL), 0xFF01))
    setup.append((30, dbr.ADDR_SWAP_TIME_LO, 200))
    setup.append((31, dbr.ADDR_SWAP_CTRL, dbr.CTRL_ARM))
    setup.append((1250, dbr.ADDR_STATUS, dbr.STATUS_MASK))
    return run(samples, setup + list(transfers)), len(setup)


def test_clip_on_i_sets_saturated_when_the_output_leaves():
    result, first = clip_run(127, 127, [
        (CLIP_AT + 11, dbr.ADDR_STATUS, None),
        (CLIP_AT + 12, dbr.ADDR_STATUS, None),
    ])
    assert result.outputs[CLIP_AT][0] == 32767
    assert result.saturated == [CLIP_AT]
    assert result.reads[first] == 0
    assert result.reads[first + 1] == SATURATED


def test_clip_on_q_alone():
    result, first = clip_run(127, -128, [(1380, dbr.ADDR_STATUS, None)])
    assert result.outputs[CLIP_AT][1] == -32768
    assert -32768 < result.outputs[CLIP_AT][0] < 32767
    assert result.reads[first] == SATURATED


def test_event_wins_over_a_clear_in_its_cycle():
    # landing CLIP_AT + 11 holds the output's beam_valid cycle, CLIP_AT + 12 the two after it
    held, first = clip_run(127, 127, [
        (CLIP_AT + 11, dbr.ADDR_STATUS, SATURATED),
        (1380, dbr.ADDR_STATUS, None),
    ])
    cleared, _ = clip_run(127, 127, [
        (CLIP_AT + 12, dbr.ADDR_STATUS, SATURATED),
        (1380, dbr.ADDR_STATUS, None),
    ])
    assert held.reads[first + 1] == SATURATED
    assert cleared.reads[first + 1] == 0


def test_unclipped_pulse_sets_nothing():
    result, first = clip_run(60, 60, [(1380, dbr.ADDR_STATUS, None)])
    assert result.saturated == []
    assert result.reads[first] == 0


def test_output_decided_before_bist_still_sets_saturated():
    kept, first = clip_run(127, 127, [(1380, dbr.ADDR_STATUS, None)], bist=range(CLIP_AT + 1, CLIP_AT + 20))
    silenced, _ = clip_run(127, 127, [(1380, dbr.ADDR_STATUS, None)], bist=range(CLIP_AT, CLIP_AT + 20))
    assert kept.reads[first] & SATURATED
    assert silenced.outputs[CLIP_AT] == (0, 0)
    assert not silenced.reads[first] & SATURATED


def test_core_reset_clears_saturated():
    model = dbr.DbrModel()
    model.status = SATURATED | (1 << dbr.BIT_SWAPPED)
    model.core_reset()
    assert model.read(dbr.ADDR_STATUS) == 0


def test_disabled_lanes_never_saturate():
    samples = idle_samples(400)
    for n in range(100, 300, 7):
        samples[n].i = [127] * dbr.LANES
        samples[n].q = [-128] * dbr.LANES
    result = run(samples, [(380, dbr.ADDR_STATUS, None)])
    assert result.saturated == []
    assert result.reads[0] == 1 << dbr.BIT_EPOCH_SEEN

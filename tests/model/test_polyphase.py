import numpy as np

from model.polyphase import branch_outputs, lane_sums
from model.prototype import BRANCH_GAIN, branch_peak_gain, coefficients, tap_matrix


def reference_branch(frames, taps, frame, branch):
    total = 0
    for p in range(8):
        if frame - p >= 0:
            total += int(taps[p][branch]) * int(frames[frame - p][branch])
    value = (total + 2048) >> 12
    return max(-16383, min(16383, value)), value != max(-16383, min(16383, value))


def test_branch_outputs_match_loop():
    rng = np.random.default_rng(1)
    taps = tap_matrix("A")
    frames_i = rng.integers(-2048, 2048, (12, 64))
    frames_q = rng.integers(-2048, 2048, (12, 64))
    out_i, out_q, saturated = branch_outputs(frames_i, frames_q, taps)
    for frame in range(12):
        count = 0
        for branch in range(64):
            value_i, limited_i = reference_branch(frames_i, taps, frame, branch)
            value_q, limited_q = reference_branch(frames_q, taps, frame, branch)
            assert (out_i[frame, branch], out_q[frame, branch]) == (value_i, value_q)
            count += limited_i or limited_q
        assert saturated[frame] == count


def test_lanes_fit_and_add_up():
    taps = tap_matrix("A")
    worst = np.where(taps >= 0, -2048, 2047)
    lanes = lane_sums(worst, worst, taps, 7)
    for total_i, _ in lanes:
        assert np.abs(total_i).max() < 1 << 29
    assert np.array_equal(lanes[0][0] + lanes[1][0], (taps * worst[::-1]).sum(axis=0))


def test_full_scale_tone_stays_inside_the_limit():
    for name in "AB":
        taps = tap_matrix(name)
        assert branch_peak_gain(taps, 1 << 16) <= BRANCH_GAIN
        assert max(coefficients(name)) <= 32767 and min(coefficients(name)) >= -32768
        for channel in (0, 7, 21.75, 33.5):
            t = np.arange(12 * 64)
            angle = 2 * np.pi * channel * t / 64
            frames_i = np.floor(2047 * np.cos(angle) + 0.5).astype(np.int64).reshape(12, 64)
            frames_q = np.floor(2047 * np.sin(angle) + 0.5).astype(np.int64).reshape(12, 64)
            out_i, out_q, saturated = branch_outputs(frames_i, frames_q, taps)
            assert saturated[8:].sum() == 0
            if channel == int(channel):
                assert max(np.abs(out_i[8:]).max(), np.abs(out_q[8:]).max()) > 16000


def test_aligned_signs_saturate():
    taps = tap_matrix("A")
    frames = np.where(taps[::-1] >= 0, 2047, -2047)
    out_i, _, saturated = branch_outputs(frames, frames, taps)
    assert saturated[7] == 64
    assert np.abs(out_i[7]).min() == 16383


def test_prototypes_differ_and_are_low_pass():
    a = np.array(coefficients("A"))
    b = np.array(coefficients("B"))
    assert not np.array_equal(a, b)
    for h in (a, b):
        assert np.array_equal(h, h[::-1])
        spectrum = np.abs(np.fft.rfft(h, 8192))
        assert spectrum[int(8192 * 1.5 / 64)] < 1e-3 * spectrum[0]

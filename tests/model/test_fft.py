import numpy as np

from model.fft import REV4, TWIDDLE_I, TWIDDLE_Q, fft, fft_words, rev4, stage_peaks

# largest |X' - DFT/64| seen over 20,000 full-scale random frames is 1.43;
# the bound below leaves room for other data
ROUNDED_BOUND = 2.5


def reference_words(x):
    """Straight loop over the specification's butterflies, one frame."""
    words = [tuple(value) for value in x]
    for stage in (1, 2, 3):
        span = 64 // 4 ** (stage - 1)
        quarter = span // 4
        for group in range(64 // span):
            for n in range(quarter):
                a = group * span + n
                (ai, aq), (bi, bq), (ci, cq), (di, dq) = (words[a + k * quarter] for k in range(4))
                t = [(ai + bi + ci + di, aq + bq + cq + dq),
                     (ai + bq - ci - dq, aq - bi - cq + di),
                     (ai - bi + ci - di, aq - bq + cq - dq),
                     (ai - bq - ci + dq, aq + bi - cq - di)]
                for q in range(4):
                    ui = (t[q][0] + 2) >> 2
                    uq = (t[q][1] + 2) >> 2
                    e = (q * n * 4 ** (stage - 1)) % 64
                    wi = int(TWIDDLE_I[e])
                    wq = int(TWIDDLE_Q[e])
                    words[a + q * quarter] = ((ui * wi - uq * wq + 8192) >> 14, (ui * wq + uq * wi + 8192) >> 14)
    return words


def random_frames(count, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-16383, 16384, (count, 64)), rng.integers(-16383, 16384, (count, 64))


def test_twiddle_table():
    assert (TWIDDLE_I[0], TWIDDLE_Q[0]) == (16384, 0)
    assert (TWIDDLE_I[16], TWIDDLE_Q[16]) == (0, -16384)
    assert (TWIDDLE_I[8], TWIDDLE_Q[8]) == (11585, -11585)
    angle = 2 * np.pi * np.arange(64) / 64
    assert np.abs(TWIDDLE_I - 16384 * np.cos(angle)).max() <= 0.5
    assert np.abs(TWIDDLE_Q + 16384 * np.sin(angle)).max() <= 0.5


def test_rev4_is_digit_reversal():
    assert rev4(1) == 16 and rev4(16) == 1 and rev4(4) == 4 and rev4(27) == 57
    assert sorted(REV4) == list(range(64))
    assert all(rev4(rev4(p)) == p for p in range(64))


def test_matches_loop_reference():
    x_i, x_q = random_frames(20, 3)
    words_i, words_q = fft_words(x_i, x_q)
    for frame in range(20):
        expected = reference_words(list(zip(x_i[frame].tolist(), x_q[frame].tolist())))
        assert list(zip(words_i[frame].tolist(), words_q[frame].tolist())) == expected


def test_unrounded_equals_numpy():
    x_i, x_q = random_frames(200, 4)
    out_i, out_q = fft(x_i, x_q, exact=True)
    reference = np.fft.fft(x_i + 1j * x_q, axis=-1) / 64
    assert np.abs(out_i + 1j * out_q - reference).max() < 1e-9


def test_rounded_within_bound():
    x_i, x_q = random_frames(2000, 5)
    out_i, out_q = fft(x_i, x_q)
    reference = np.fft.fft(x_i + 1j * x_q, axis=-1) / 64
    assert np.abs(out_i + 1j * out_q - reference).max() < ROUNDED_BOUND


def test_rounded_bound_fails_on_a_bad_twiddle():
    x_i, x_q = random_frames(50, 6)
    saved = TWIDDLE_I[5]
    TWIDDLE_I[5] = saved + 200
    try:
        out_i, out_q = fft(x_i, x_q)
    finally:
        TWIDDLE_I[5] = saved
    reference = np.fft.fft(x_i + 1j * x_q, axis=-1) / 64
    assert np.abs(out_i + 1j * out_q - reference).max() > ROUNDED_BOUND


def test_worst_rotation_stays_in_range():
    corner = np.array([16383, -16383])
    x_i = np.zeros(64, dtype=np.int64)
    x_q = np.zeros(64, dtype=np.int64)
    for n in range(64):
        angle = 2 * np.pi * n / 64 + np.pi / 64
        x_i[n] = corner[0] if np.cos(angle) >= 0 else corner[1]
        x_q[n] = corner[0] if np.sin(angle) >= 0 else corner[1]
    peaks = stage_peaks(x_i, x_q)
    assert peaks[0] == 23169
    assert max(peaks) <= 23200

    x_i, x_q = random_frames(2000, 7)
    assert max(stage_peaks(x_i, x_q)) <= 23200

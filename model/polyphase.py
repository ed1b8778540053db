import numpy as np

from .arith import SAMPLE_LIMIT
from .prototype import BRANCHES, TAPS_PER_BRANCH


def branch_outputs(frames_i, frames_q, taps, per_branch=False):
    """Filter a beam's frames, shape (M, 64), with c[p][n] of shape (8, 64).

    Frames before the first are zero. Returns the branch outputs x[m][n]
    (I, Q) and the number of saturated branch outputs of each frame, or
    with per_branch whether each branch output was limited.
    """
    frames_i = np.asarray(frames_i, dtype=np.int64)
    frames_q = np.asarray(frames_q, dtype=np.int64)
    count = frames_i.shape[0]
    sums_i = np.zeros((count, BRANCHES), dtype=np.int64)
    sums_q = np.zeros((count, BRANCHES), dtype=np.int64)
    for p in range(TAPS_PER_BRANCH):
        if p >= count:
            break
        sums_i[p:] += taps[p] * frames_i[:count - p]
        sums_q[p:] += taps[p] * frames_q[:count - p]

    rounded_i = (sums_i + (1 << 11)) >> 12
    rounded_q = (sums_q + (1 << 11)) >> 12
    out_i = np.clip(rounded_i, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    out_q = np.clip(rounded_q, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    limited = (out_i != rounded_i) | (out_q != rounded_q)
    if per_branch:
        return out_i, out_q, limited
    return out_i, out_q, limited.sum(axis=1)


def lane_sums(frames_i, frames_q, taps, frame):
    """Exact lane 0 (taps 0..3) and lane 1 (taps 4..7) sums of one frame."""
    lanes = []
    for first in (0, 4):
        total_i = np.zeros(BRANCHES, dtype=np.int64)
        total_q = np.zeros(BRANCHES, dtype=np.int64)
        for p in range(first, first + 4):
            if frame - p >= 0:
                total_i += taps[p] * np.asarray(frames_i[frame - p], dtype=np.int64)
                total_q += taps[p] * np.asarray(frames_q[frame - p], dtype=np.int64)
        lanes.append((total_i, total_q))
    return lanes

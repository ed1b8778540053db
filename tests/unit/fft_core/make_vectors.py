"""Branch-output frames and the expected fft_core outputs and verdicts."""

import argparse
import math
import random
from pathlib import Path

POINTS = 64
LIMIT = 16383
TOL_ENERGY = 1 << 24
TOL_CHECKSUM = 1 << 18

INJECT_ENERGY = 1
INJECT_CHECKSUM = 2
INJECT_PARITY = 4
INJECT_CORRUPT = 16


def nearest(value):
    return math.floor(value + 0.5)


TWIDDLE = [(nearest(16384 * math.cos(2 * math.pi * e / POINTS)),
            nearest(-16384 * math.sin(2 * math.pi * e / POINTS))) for e in range(POINTS)]


def rev4(p):
    return (p & 3) << 4 | (p & 12) | p >> 4


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def fft_words(samples, corrupt=False):
    data = list(samples)
    for stage in range(1, 4):
        span = POINTS >> 2 * (stage - 1)
        quarter = span // 4
        result = list(data)
        for base in range(0, POINTS, span):
            for n in range(quarter):
                a = base + n
                (ai, aq), (bi, bq), (ci, cq), (di, dq) = (data[a + k * quarter] for k in range(4))
                totals = [(ai + bi + ci + di, aq + bq + cq + dq),
                          (ai + bq - ci - dq, aq - bi - cq + di),
                          (ai - bi + ci - di, aq - bq + cq - dq),
                          (ai - bq - ci + dq, aq + bi - cq - di)]
                for q, (ti, tq) in enumerate(totals):
                    ui = (ti + 2) >> 2
                    uq = (tq + 2) >> 2
                    wi, wq = TWIDDLE[(q * n * 4 ** (stage - 1)) % POINTS]
                    yi = (ui * wi - uq * wq + (1 << 13)) >> 14
                    yq = (ui * wq + uq * wi + (1 << 13)) >> 14
                    assert -32768 <= yi < 32768 and -32768 <= yq < 32768
                    result[a + q * quarter] = (yi, yq)
        if stage == 1 and corrupt:
            yi, yq = result[0]
            result[0] = (wrap16(yi ^ (1 << 13)), yq)
        data = result
    return data


def flip(value, bit, bits):
    value = (value & ((1 << bits) - 1)) ^ (1 << bit)
    return value - (1 << bits) if value >> (bits - 1) else value


def verdict(samples, words, inject, parity_error, checksums):
    energy_in = 0
    for n, (xi, xq) in enumerate(samples):
        energy_in += xi * xi
        if n == 0 and inject & INJECT_ENERGY:
            energy_in = flip(energy_in, 30, 41)
        energy_in += xq * xq
    energy_out = sum(yi * yi + yq * yq for yi, yq in words)
    fail = 0
    if abs(energy_in - 64 * energy_out) > TOL_ENERGY:
        fail |= 1
    residuals = []
    for m in range(1, checksums + 1):
        total_i = 0
        total_q = 0
        for p, (yi, yq) in enumerate(words):
            wi, wq = TWIDDLE[(rev4(p) * m) % POINTS]
            total_i += yi * wi + yq * wq
            total_q += yq * wi - yi * wq
            if p == 0 and m == 1 and inject & INJECT_CHECKSUM:
                total_i = flip(total_i, 24, 40)
        residual = max(abs(total_i - (samples[m][0] << 14)), abs(total_q - (samples[m][1] << 14)))
        residuals.append(residual)
        if residual > TOL_CHECKSUM:
            fail |= 2
    if inject & INJECT_PARITY:
        fail |= 4
    if parity_error:
        fail |= 8
    return fail, abs(energy_in - 64 * energy_out), max(residuals)


def frame_content(kind, rng):
    if kind == "random":
        return [(rng.randint(-LIMIT, LIMIT), rng.randint(-LIMIT, LIMIT)) for _ in range(POINTS)]
    if kind == "tone":
        return [(max(-LIMIT, min(LIMIT, nearest(LIMIT * math.cos(2 * math.pi * 5.3 * n / POINTS)))),
                 max(-LIMIT, min(LIMIT, nearest(LIMIT * math.sin(2 * math.pi * 5.3 * n / POINTS)))))
                for n in range(POINTS)]
    if kind == "corner":
        return [(LIMIT if (n >> k) & 1 else -LIMIT, LIMIT if (n * 7 >> 2) & 1 else -LIMIT)
                for n, k in zip(range(POINTS), [0, 1, 2, 3] * 16)]
    if kind == "constant":
        return [(LIMIT, LIMIT)] * POINTS
    return [(0, 0)] * POINTS


# kind, inject bits, branch with a delay-line parity error (or -1), irregular spacing;
# RESET marks a frame cut by a reset at branch 45, which gives neither outputs nor a verdict
RESET = "reset"

PLAN = [
    ("random", 0, -1, False),
    ("tone", 0, -1, False),
    ("random", INJECT_ENERGY, -1, False),
    ("corner", 0, -1, False),
    ("random", INJECT_CHECKSUM, -1, False),
    ("random", INJECT_PARITY, -1, False),
    ("random", INJECT_CORRUPT, -1, False),
    ("random", 0, 17, False),
    ("constant", 0, -1, False),
    ("random", 0, -1, True),
    ("zero", 0, -1, False),
    ("random", INJECT_ENERGY | INJECT_CHECKSUM | INJECT_CORRUPT, 63, True),
    ("random", 0, -1, False),
    (RESET, 0, -1, False),
    ("random", INJECT_PARITY | INJECT_CORRUPT, -1, False),
    ("tone", 0, 0, False),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/rtl_fft/unit")
    parser.add_argument("--checksums", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    inputs = []
    controls = []
    expects = []
    worst_energy = 0
    worst_checksum = 0
    for kind, inject, parity_branch, irregular in PLAN:
        if kind == RESET:
            inputs += [(rng.randint(0, 0xFFFF) << 16) | rng.randint(0, 0xFFFF) for _ in range(POINTS)]
            controls.append(1 << 18)
            expects += [0] * (POINTS + 1)
            continue
        samples = frame_content(kind, rng)
        words = fft_words(samples, corrupt=bool(inject & INJECT_CORRUPT))
        fail, energy_residual, checksum_residual = verdict(samples, words, inject, parity_branch >= 0, args.checksums)
        if inject == 0 and parity_branch < 0:
            worst_energy = max(worst_energy, energy_residual)
            worst_checksum = max(worst_checksum, checksum_residual)
            assert fail == 0, kind
        inputs += [(xi & 0xFFFF) << 16 | (xq & 0xFFFF) for xi, xq in samples]
        controls.append(inject | (parity_branch & 0x7F) << 8 | irregular << 16 | (parity_branch >= 0) << 17)
        expects += [(yi & 0xFFFF) << 16 | (yq & 0xFFFF) for yi, yq in words]
        expects.append(fail)

    def write(name, values):
        lines = [f"{len(values):08x}"] + [f"{v:08x}" for v in values]
        (out / name).write_text("\n".join(lines) + "\n")

    write("input.hex", inputs)
    write("control.hex", controls)
    write("expect.hex", expects)
    print(f"frames {len(PLAN)}, worst fault-free residuals: energy {worst_energy} (limit {TOL_ENERGY}),"
          f" checksum {worst_checksum} (limit {TOL_CHECKSUM})")


if __name__ == "__main__":
    main()

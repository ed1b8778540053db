import math
import sys

import numpy as np

from .checks import checksum_residual, energy_residual
from .fft import fft
from .polyphase import branch_outputs
from .prototype import tap_matrix

LIMIT = 16383


def worst(x_i, x_q, num_checksums=3):
    """Largest |energy residual| and, per checksum, |checksum residual|."""
    out_i, out_q = fft(x_i, x_q)
    energy = int(np.abs(energy_residual(x_i, x_q, out_i, out_q)).max())
    sums = []
    for index in range(1, num_checksums + 1):
        res_i, res_q = checksum_residual(x_i, x_q, out_i, out_q, index)
        sums.append(int(max(np.abs(res_i).max(), np.abs(res_q).max())))
    return energy, sums


def _round(values):
    return np.clip(np.floor(values + 0.5), -LIMIT, LIMIT).astype(np.int64)


def random_frames(rng, count):
    return rng.integers(-LIMIT, LIMIT + 1, (count, 64)), rng.integers(-LIMIT, LIMIT + 1, (count, 64))


def corner_frames(rng, count):
    return (LIMIT * rng.choice([-1, 1], (count, 64)), LIMIT * rng.choice([-1, 1], (count, 64)))


def tone_frames(steps=4, phases=16):
    """Complex tones of magnitude 16383 and I = Q tones, every 1/steps channel."""
    n = np.arange(64)
    frequency = np.arange(64 * steps) / steps
    phase = 2 * np.pi * np.arange(phases) / phases
    angle = 2 * np.pi * frequency[:, None, None] * n / 64 + phase[None, :, None]
    angle = angle.reshape(-1, 64)
    complex_i, complex_q = _round(LIMIT * np.cos(angle)), _round(LIMIT * np.sin(angle))
    real = _round(LIMIT * np.cos(angle))
    square_i = np.where(np.cos(angle) >= 0, LIMIT, -LIMIT)
    square_q = np.where(np.sin(angle) >= 0, LIMIT, -LIMIT)
    return (np.concatenate([complex_i, real, square_i]),
            np.concatenate([complex_q, real, square_q]))


def filtered_frames(rng, bank, frames):
    """Branch outputs of full-scale random and tone inputs through a prototype."""
    taps = tap_matrix(bank)
    noise_i = rng.integers(-2048, 2048, (frames, 64))
    noise_q = rng.integers(-2048, 2048, (frames, 64))
    outputs = [branch_outputs(noise_i, noise_q, taps)[:2]]
    t = np.arange(16 * 64)
    for channel in np.arange(0, 64, 0.25):
        angle = 2 * np.pi * channel * t / 64 + 0.3
        tone_i = np.floor(2047 * np.cos(angle) + 0.5).astype(np.int64).reshape(16, 64)
        tone_q = np.floor(2047 * np.sin(angle) + 0.5).astype(np.int64).reshape(16, 64)
        out_i, out_q, _ = branch_outputs(tone_i, tone_q, taps)
        outputs.append((out_i[8:], out_q[8:]))
    return (np.concatenate([o[0] for o in outputs]), np.concatenate([o[1] for o in outputs]))


def climb(rng, x_i, x_q, score, rounds):
    """Greedy search from a frame: keep random corner moves that raise score."""
    best = score(x_i, x_q)
    for _ in range(rounds):
        trial_i = x_i.copy()
        trial_q = x_q.copy()
        branch = rng.integers(64, size=2)
        trial_i[branch[0]] = rng.choice([-LIMIT, LIMIT])
        trial_q[branch[1]] = rng.choice([-LIMIT, LIMIT])
        value = score(trial_i, trial_q)
        if value > best:
            best, x_i, x_q = value, trial_i, trial_q
    return best


def study(random_count=20000, filtered_count=2000, climbs=8, climb_rounds=300, seed=2016, extra=()):
    """Worst fault-free residuals over each family of full-scale frames."""
    rng = np.random.default_rng(seed)
    families = {
        "random": random_frames(rng, random_count),
        "corners": corner_frames(rng, random_count),
        "tones": tone_frames(),
        "filtered A": filtered_frames(rng, "A", filtered_count),
        "filtered B": filtered_frames(rng, "B", filtered_count),
    }
    families.update(extra)
    table = {name: worst(*frames) for name, frames in families.items()}

    if climbs:
        all_i = np.concatenate([frames[0] for frames in families.values()])
        all_q = np.concatenate([frames[1] for frames in families.values()])
        out_i, out_q = fft(all_i, all_q)
        energy = np.abs(energy_residual(all_i, all_q, out_i, out_q))
        res_i, res_q = checksum_residual(all_i, all_q, out_i, out_q, 1)
        sums = np.maximum(np.abs(res_i), np.abs(res_q))
        energy_best = 0
        checksum_best = 0
        for start in np.argsort(energy)[-climbs:]:
            energy_best = max(energy_best, climb(
                rng, all_i[start], all_q[start],
                lambda a, b: worst(a[None], b[None], 1)[0], climb_rounds))
        for start in np.argsort(sums)[-climbs:]:
            checksum_best = max(checksum_best, climb(
                rng, all_i[start], all_q[start],
                lambda a, b: worst(a[None], b[None], 1)[1][0], climb_rounds))
        table["search"] = (energy_best, [checksum_best])
    return table


def summary(table):
    energy = max(row[0] for row in table.values())
    checksum = max(max(row[1]) for row in table.values())
    return energy, checksum


def main():
    from .gen_cases import full_scale_frames
    from .tolerances import TOL_CHECKSUM, TOL_ENERGY

    table = study(extra={"full_scale case": full_scale_frames()})
    print(f"{'frames':18} {'energy':>10} {'checksum 1':>11} {'checksum 2':>11} {'checksum 3':>11}")
    for name, (energy, sums) in table.items():
        print(f"{name:18} {energy:10d} " + " ".join(f"{value:11d}" for value in sums))
    energy, checksum = summary(table)
    print(f"worst energy residual {energy} (2^{math.log2(energy):.2f}), TOL_ENERGY {TOL_ENERGY}, "
          f"margin {TOL_ENERGY / energy:.2f}")
    print(f"worst checksum residual {checksum} ({checksum / 16384:.2f} LSB), TOL_CHECKSUM {TOL_CHECKSUM}, "
          f"margin {TOL_CHECKSUM / checksum:.2f}")
    return 0 if energy < TOL_ENERGY and checksum < TOL_CHECKSUM else 1


if __name__ == "__main__":
    sys.exit(main())

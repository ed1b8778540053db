import os
import sys

import numpy as np

from . import hexfile
from .arith import pack_sample
from .channelizer import channel_stream, run
from .distributor import BEAMS, distribute
from .golden import golden_words
from .prototype import tap_matrix
from .stimulus import SplitMix64, aligned_signs, square_tone, tones
from .tolerances import TOL_CHECKSUM, TOL_ENERGY

CASES = os.path.join("tests", "cases")
FLUSH_CLOCKS = 512
VALID = 1 << 26

WORKLOAD_ROUNDS = 12
FULL_SCALE_ROUNDS = 10
INPUT_FAULT_ROUNDS = 12

# channel (in channel spacings), amplitude, phase; noise sigma; seed
WORKLOAD_BEAMS = [
    ([(3, 600, 0.3), (17.5, 300, 1.1), (55, 200, 2.0)], 20, 11),
    ([(1, 400, 0.0), (12.25, 400, 2.5), (40, 250, 0.7)], 25, 12),
    ([(30, 700, 1.9), (31.5, 250, 0.2)], 15, 13),
    ([(5, 450, 0.5), (6, 450, 2.9), (47.7, 150, 1.4)], 30, 14),
]


def round_rotations(rounds):
    # one more frame of beam 0 lets the reorder buffer emit the last round
    return 64 * rounds + 64


def beam_times(beam, rotations):
    """Beam sample times, 0 at the beam's first frame."""
    return range(-16 * beam, rotations - 16 * beam)


def workload_content(rotations):
    return [tones(beam_times(beam, rotations), components, sigma, seed)
            for beam, (components, sigma, seed) in enumerate(WORKLOAD_BEAMS)]


def full_scale_content(rotations):
    taps = tap_matrix("A")
    return [
        square_tone(beam_times(0, rotations), 1),
        tones(beam_times(1, rotations), [(21.75, 2047, 0.4)], 0, 0),
        aligned_signs(beam_times(2, rotations), taps),
        square_tone(beam_times(3, rotations), 9.5, phase=0.1),
    ]


def line(beam, sample):
    return VALID | beam << 24 | pack_sample(*sample)


def continuous_stream(content, rotations):
    lines = [line(beam, content[beam][r]) for r in range(rotations) for beam in range(BEAMS)]
    return lines + [0] * FLUSH_CLOCKS


def input_fault_stream(content, rotations):
    """Workload content with gaps, a stopped beam, a repeated and a backward tag.

    Every rotation takes at least four clocks, so the distributor never
    hands over faster than the partitions accept.
    """
    generator = SplitMix64(21)
    lines = []
    idle = [0]
    r = 0
    while r < rotations:
        sample = [line(beam, content[beam][r]) for beam in range(BEAMS)]
        if 200 <= r < 206:
            lines += sample[:2] + idle + sample[3:]
        elif 206 <= r < 212:
            # tags 0, 1, 3 on consecutive clocks; the idle clock is sent
            # first so that no hand-over comes three clocks after the last
            lines += idle + sample[:2] + sample[3:]
        elif r == 300:
            lines += sample[:2] + [sample[1]] + sample[2:]
        elif r == 400:
            # tag 0 of the next rotation closes this one without beam 3
            after = [line(beam, content[beam][r + 1]) for beam in range(BEAMS)]
            lines += sample[:3] + after[:2] + idle + after[2:]
            r += 1
        elif r % 37 == 5:
            lines += sample[:1] + idle + sample[1:]
        elif r % 53 == 20:
            lines += idle * (1 + generator.below(20)) + sample
        else:
            lines += sample
        r += 1
    return lines + [0] * FLUSH_CLOCKS


def decode_stream(lines):
    return [(value >> 26 & 1, value >> 24 & 3, value & 0xFFFFFF) for value in lines]


def model_stream(lines, banks=("A",) * BEAMS):
    rotations = distribute(decode_stream(lines))
    return rotations, run(rotations, banks)


def check_rate(rotations):
    """Hand-overs at least four clocks apart."""
    clocks = [rotation.clock for rotation in rotations]
    closest = min(b - a for a, b in zip(clocks, clocks[1:]))
    if closest < 4:
        raise AssertionError(f"rotations handed over {closest} clocks apart")


def write_case(name, lines, results, rounds, directory):
    expect = channel_stream(results)
    if len(expect) != rounds * 256:
        raise AssertionError(f"{name}: {len(expect) // 256} complete rounds, {rounds} planned")
    hexfile.write(os.path.join(directory, f"{name}_stim.hex"), lines, 7)
    hexfile.write(os.path.join(directory, f"{name}_expect.hex"), expect, 10)
    return expect


def generate(directory=CASES):
    os.makedirs(directory, exist_ok=True)
    hexfile.write(os.path.join(directory, "golden.hex"), golden_words(), 16)
    summary = {}

    rotations = round_rotations(WORKLOAD_ROUNDS)
    lines = continuous_stream(workload_content(rotations), rotations)
    handed, results = model_stream(lines)
    check_rate(handed)
    write_case("workload", lines, results, WORKLOAD_ROUNDS, directory)
    _, results_b = model_stream(lines, ("B",) * BEAMS)
    hexfile.write(os.path.join(directory, "workload_expect_bank1.hex"), channel_stream(results_b), 10)
    summary["workload"] = results

    rotations = round_rotations(FULL_SCALE_ROUNDS)
    lines = continuous_stream(full_scale_content(rotations), rotations)
    handed, results = model_stream(lines)
    check_rate(handed)
    write_case("full_scale", lines, results, FULL_SCALE_ROUNDS, directory)
    summary["full_scale"] = results

    rotations = round_rotations(INPUT_FAULT_ROUNDS)
    lines = input_fault_stream(workload_content(rotations), rotations)
    handed, results = model_stream(lines)
    check_rate(handed)
    if len(handed) != rotations:
        raise AssertionError(f"input_faults: {len(handed)} rotations, {rotations} planned")
    write_case("input_faults", lines, results, INPUT_FAULT_ROUNDS, directory)
    flags = 0
    for rotation in handed:
        for beam in range(BEAMS):
            flags |= rotation.flags[beam] << beam
    hexfile.write(os.path.join(directory, "input_faults_inflags.hex"), [flags], 1)
    summary["input_faults"] = results

    with open(os.path.join(directory, "tolerances.txt"), "w") as handle:
        handle.write(f"TOL_ENERGY {TOL_ENERGY}\nTOL_CHECKSUM {TOL_CHECKSUM}\n")
    return summary


def full_scale_frames():
    """Branch outputs of every frame of the full_scale case."""
    rotations = round_rotations(FULL_SCALE_ROUNDS)
    _, results = model_stream(continuous_stream(full_scale_content(rotations), rotations))
    frames_i = [result.branch_i for result in results]
    frames_q = [result.branch_q for result in results]
    return np.concatenate(frames_i), np.concatenate(frames_q)


def main():
    summary = generate()
    for name, results in summary.items():
        rounds = min(len(result.channels_i) for result in results)
        saturated = sum(int(result.saturated.sum()) for result in results)
        print(f"{name}: {rounds} rounds, {256 * rounds} channel words, {saturated} saturated branch outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

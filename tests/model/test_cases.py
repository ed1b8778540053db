import filecmp
import os

import pytest

from model import gen_cases, hexfile
from model.distributor import distribute

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
FILES = [
    "golden.hex",
    "workload_stim.hex", "workload_expect.hex", "workload_expect_bank1.hex",
    "full_scale_stim.hex", "full_scale_expect.hex",
    "input_faults_stim.hex", "input_faults_expect.hex", "input_faults_inflags.hex",
    "tolerances.txt",
]


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    gen_cases.generate(str(directory))
    return directory


@pytest.mark.parametrize("name", FILES)
def test_committed_cases_are_current(generated, name):
    assert filecmp.cmp(generated / name, os.path.join(CASES, name), shallow=False), name


def test_case_sizes():
    total = sum(os.path.getsize(os.path.join(CASES, name)) for name in FILES)
    assert total < 400_000


def test_input_faults_follow_the_tag_rules():
    workload = hexfile.read(os.path.join(CASES, "workload_expect.hex"))
    faults = hexfile.read(os.path.join(CASES, "input_faults_expect.hex"))
    assert hexfile.read(os.path.join(CASES, "input_faults_inflags.hex")) == [0b1110]
    assert len(workload) == len(faults)

    # beam 0 is never touched; beam b's frame f covers rotations 64 f + 16 b ..
    touched = {1: {300}, 2: set(range(200, 212)), 3: {400}}
    changed = set()
    for index, (expected, seen) in enumerate(zip(workload, faults)):
        frame, beam = divmod(index // 64, 4)
        first = 64 * frame + 16 * beam
        hit = any(first - 64 * 7 <= rotation < first + 64 for rotation in touched.get(beam, ()))
        if not hit:
            assert expected == seen, (frame, beam)
        elif expected != seen:
            changed.add(beam)
    assert changed == {1, 2, 3}

    stim = hexfile.read(os.path.join(CASES, "input_faults_stim.hex"))
    rotations = distribute(gen_cases.decode_stream(stim))
    for rotation in range(200, 212):
        assert rotations[rotation].samples[2] == 0 and rotations[rotation].flags == [False, False, True, False]
    assert rotations[300].flags == [False, True, False, False] and rotations[300].samples[1] == 0
    assert rotations[400].flags == [False, False, False, True] and rotations[400].samples[3] == 0


def test_streams_start_with_tag_zero_and_end_idle():
    for case in ("workload", "full_scale", "input_faults"):
        stim = hexfile.read(os.path.join(CASES, f"{case}_stim.hex"))
        assert stim[0] >> 24 == 0b100
        assert stim[-gen_cases.FLUSH_CLOCKS:] == [0] * gen_cases.FLUSH_CLOCKS

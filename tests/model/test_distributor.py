from model.distributor import Distributor, distribute, in_first


def run(tags):
    """Tags with data 100 + position; None is an idle clock."""
    stream = [(0, 0, 0) if tag is None else (1, tag, 100 + position) for position, tag in enumerate(tags)]
    rotations = distribute(stream)
    return [(rotation.samples, rotation.flags) for rotation in rotations]


NONE = [False] * 4


def test_normal_rotation():
    assert run([0, 1, 2, 3, 0, 1, 2, 3]) == [([100, 101, 102, 103], NONE), ([104, 105, 106, 107], NONE)]


def test_idle_clocks_are_ignored():
    assert run([0, None, 1, 2, None, None, 3]) == [([100, 102, 103, 106], NONE)]


def test_missing_tag_gives_zero_and_flag():
    assert run([0, 1, 3]) == [([100, 101, 0, 102], [False, False, True, False])]
    assert run([2, 0, 3]) == [([101, 0, 0, 102], [False, True, True, False])]


def test_repeated_tag_zeroes_its_slot():
    assert run([0, 1, 1, 2, 3]) == [([100, 0, 103, 104], [False, True, False, False])]


def test_backward_jump_closes_the_rotation():
    assert run([0, 1, 2, 0, 1, 2, 3]) == [
        ([100, 101, 102, 0], [False, False, False, True]),
        ([103, 104, 105, 106], NONE),
    ]
    assert run([0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 1, 2, 3]) == [
        ([100, 101, 102, 103], NONE),
        ([104, 105, 106, 107], NONE),
        ([108, 109, 110, 0], [False, False, False, True]),
        ([0, 111, 112, 113], [True, False, False, False]),
    ]


def test_samples_before_the_first_tag_zero_are_dropped():
    assert run([2, 3, 1, 0, 1, 2, 3]) == [([103, 104, 105, 106], NONE)]


def test_one_beam_alone_completes_nothing():
    assert run([1, 1, 1, 1]) == []
    assert run([0, 0, 0, 0]) == []


def test_handover_clock():
    distributor = Distributor()
    for tag in [0, 1, 2, 3]:
        distributor.step(1, tag, 0)
    assert distributor.rotations[0].clock == 3


def test_frame_alignment():
    assert in_first(0, 0) and in_first(1, 16) and in_first(3, 48) and in_first(2, 96)
    assert not in_first(1, 0)

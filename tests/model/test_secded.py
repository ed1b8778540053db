import random

from model.secded import DATA_POSITIONS, codeword, decode, encode


def flip(word, bit):
    return word ^ 1 << bit


def test_positions():
    assert DATA_POSITIONS[:6] == [3, 5, 6, 7, 9, 10]
    assert DATA_POSITIONS[-1] == 38
    assert len(DATA_POSITIONS) == 32


def test_known_words():
    assert encode(0) == 0
    assert encode(1) == 0b1000011
    assert decode(codeword(0x12345678)) == ("none", 0x12345678, encode(0x12345678))


def check_word(data, pairs):
    word = codeword(data)
    check = word >> 32
    for bit in range(39):
        assert decode(flip(word, bit)) == ("single", data, check), (hex(data), bit)
    for first, second in pairs:
        outcome, _, _ = decode(flip(flip(word, first), second))
        assert outcome == "double", (hex(data), first, second)


def test_every_single_and_double_error_of_one_word():
    pairs = [(a, b) for a in range(39) for b in range(a + 1, 39)]
    check_word(0xA5C3_0F96, pairs)


def test_random_words():
    generator = random.Random(9)
    for _ in range(300):
        data = generator.getrandbits(32)
        first, second = generator.sample(range(39), 2)
        check_word(data, [(first, second)])


def test_a_wrong_position_map_is_caught(monkeypatch):
    import pytest

    from model import secded
    shifted = {position: (bit + 1) % 32 for position, bit in secded.POSITION_TO_BIT.items()}
    monkeypatch.setattr(secded, "POSITION_TO_BIT", shifted)
    with pytest.raises(AssertionError):
        check_word(0x0000_FFFF, [])

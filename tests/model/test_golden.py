import numpy as np

from model import hexfile, secded
from model.arith import to_signed
from model.golden import coefficient_words, golden_words
from model.prototype import tap_matrix


def test_layout():
    taps = tap_matrix("A")
    words = coefficient_words("A")
    for n in (0, 17, 63):
        for j in range(4):
            word = words[4 * n + j]
            assert to_signed(word, 16) == taps[j][n]
            assert to_signed(word >> 16, 16) == taps[4 + j][n]


def test_golden_words_decode_clean():
    words = golden_words()
    assert len(words) == 512
    for address, word in enumerate(words):
        assert word >> 39 == 0
        assert secded.decode(word)[0] == "none", address
    assert words[:256] == [secded.codeword(word) for word in coefficient_words("A")]
    assert words[256:] == [secded.codeword(word) for word in coefficient_words("B")]


def test_hex_round_trip(tmp_path):
    path = tmp_path / "words.hex"
    hexfile.write(path, [1, 0xABCDEF], 7)
    assert path.read_text() == "00000002\n0000001\n0abcdef\n"
    assert hexfile.read(path) == [1, 0xABCDEF]

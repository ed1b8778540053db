from . import secded
from .prototype import tap_matrix

BANK_WORDS = 256


def coefficient_words(name):
    """Coefficient SRAM image: address 4 n + j holds {c[4+j][n], c[j][n]}."""
    taps = tap_matrix(name)
    words = []
    for n in range(64):
        for j in range(4):
            lane0 = int(taps[j][n]) & 0xFFFF
            lane1 = int(taps[4 + j][n]) & 0xFFFF
            words.append(lane1 << 16 | lane0)
    return words


def golden_words(banks=("A", "B")):
    """Golden copy, bank 0 at addresses 0..255 and bank 1 at 256..511."""
    return [secded.codeword(word) for name in banks for word in coefficient_words(name)]

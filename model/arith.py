import numpy as np

SAMPLE_LIMIT = 16383


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit=SAMPLE_LIMIT):
    return np.clip(value, -limit, limit)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(i, q):
    return ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)


def unpack_sample(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


def pack_word(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def unpack_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def parity(value):
    return bin(int(value)).count("1") & 1

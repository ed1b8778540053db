import numpy as np

from .fft import TWIDDLE_I, TWIDDLE_Q, fft

ENERGY_BITS = 40
CHECKSUM_BITS = 40
CHECKSUM_SCALE = 1 << 14

ENERGY = 1
CHECKSUM = 2
ACCUMULATOR_PARITY = 4
DELAY_LINE_PARITY = 8

INJECT_ENERGY_BIT = 30
INJECT_CHECKSUM_BIT = 24


def energy(data_i, data_q):
    data_i = np.asarray(data_i, dtype=np.int64)
    data_q = np.asarray(data_q, dtype=np.int64)
    return (data_i * data_i + data_q * data_q).sum(axis=-1)


def energy_residual(x_i, x_q, out_i, out_q):
    return energy(x_i, x_q) - 64 * energy(out_i, out_q)


def checksum_weights(index):
    """conj(w[(k m) mod 64]) for channels k = 0..63, as (w_I, w_Q)."""
    exponent = (np.arange(64) * index) % 64
    return TWIDDLE_I[exponent], TWIDDLE_Q[exponent]


def checksum(out_i, out_q, index):
    """C_j over channels in natural order, exact, scale 2^14."""
    w_i, w_q = checksum_weights(index)
    out_i = np.asarray(out_i, dtype=np.int64)
    out_q = np.asarray(out_q, dtype=np.int64)
    total_i = (out_i * w_i + out_q * w_q).sum(axis=-1)
    total_q = (out_q * w_i - out_i * w_q).sum(axis=-1)
    return total_i, total_q


def checksum_residual(x_i, x_q, out_i, out_q, index):
    total_i, total_q = checksum(out_i, out_q, index)
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    return total_i - CHECKSUM_SCALE * x_i[..., index], total_q - CHECKSUM_SCALE * x_q[..., index]


def _wrap_unsigned(value, bits):
    return value & (1 << bits) - 1


def _wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def accumulate(terms, bits, signed, invert_bit=None, invert_after=0):
    """Sequential accumulator; invert_bit flips one bit after term invert_after."""
    total = 0
    for position, term in enumerate(terms):
        total += int(term)
        total = _wrap_signed(total, bits) if signed else _wrap_unsigned(total, bits)
        if invert_bit is not None and position == invert_after:
            total ^= 1 << invert_bit
            total = _wrap_signed(total, bits) if signed else _wrap_unsigned(total, bits)
    return total


def frame_verdict(x_i, x_q, tol_energy, tol_checksum, num_checksums=2, enable=0xF,
                  inject=0, inject_after=0, corrupt_word=0):
    """chk_fail of one frame from its branch outputs and the INJECT bits.

    The delay-line parity fault (INJECT bit 3) is raised by the filter's
    memory, not by this frame's numbers, so it is passed in as bit 3.
    """
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    corrupt = (1, corrupt_word, 13) if inject & 16 else None
    out_i, out_q = fft(x_i, x_q, corrupt=corrupt)

    squares_in = x_i * x_i + x_q * x_q
    squares_out = out_i * out_i + out_q * out_q
    energy_in = accumulate(squares_in, ENERGY_BITS, False,
                           INJECT_ENERGY_BIT if inject & 1 else None, inject_after)
    energy_out = accumulate(squares_out, ENERGY_BITS, False)
    fail = 0
    if abs(energy_in - 64 * energy_out) > tol_energy:
        fail |= ENERGY

    for index in range(1, num_checksums + 1):
        w_i, w_q = checksum_weights(index)
        invert = INJECT_CHECKSUM_BIT if index == 1 and inject & 2 else None
        total_i = accumulate(out_i * w_i + out_q * w_q, CHECKSUM_BITS, True, invert, inject_after)
        total_q = accumulate(out_q * w_i - out_i * w_q, CHECKSUM_BITS, True)
        if (abs(total_i - CHECKSUM_SCALE * int(x_i[index])) > tol_checksum
                or abs(total_q - CHECKSUM_SCALE * int(x_q[index])) > tol_checksum):
            fail |= CHECKSUM

    if inject & 4:
        fail |= ACCUMULATOR_PARITY
    if inject & 8:
        fail |= DELAY_LINE_PARITY
    return fail & enable

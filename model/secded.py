DATA_BITS = 32
CHECK_BITS = 7


def _data_positions():
    positions = []
    candidate = 3
    while len(positions) < DATA_BITS:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


DATA_POSITIONS = _data_positions()
POSITION_TO_BIT = {position: bit for bit, position in enumerate(DATA_POSITIONS)}


def _low_checks(data):
    checks = 0
    for k in range(6):
        bit = 0
        for i, position in enumerate(DATA_POSITIONS):
            if position >> k & 1:
                bit ^= data >> i & 1
        checks |= bit << k
    return checks


def encode(data):
    data &= 0xFFFFFFFF
    checks = _low_checks(data)
    overall = (bin(data).count("1") + bin(checks).count("1")) & 1
    return checks | overall << 6


def codeword(data):
    return encode(data) << 32 | (data & 0xFFFFFFFF)


def decode(word):
    """Return (outcome, data, check) with outcome 'none', 'single' or 'double'."""
    data = word & 0xFFFFFFFF
    check = word >> 32 & 0x7F
    syndrome = _low_checks(data) ^ (check & 0x3F)
    overall = bin(word & (1 << 39) - 1).count("1") & 1
    if overall == 0:
        return ("none" if syndrome == 0 else "double"), data, check

    # a syndrome above 38 names no bit, so the word is uncorrectable
    if syndrome == 0:
        check ^= 1 << 6
    elif syndrome & (syndrome - 1) == 0:
        check ^= syndrome
    elif syndrome in POSITION_TO_BIT:
        data ^= 1 << POSITION_TO_BIT[syndrome]
    else:
        return "double", data, check
    return "single", data, check

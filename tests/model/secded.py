"""SECDED code of an index entry: 350 data bits, nine Hamming bits and overall parity."""

DATA_BITS = 350
HAMMING_BITS = 9
ENTRY_BITS = 360


def _positions():
    positions = []
    k = 3
    while len(positions) < DATA_BITS:
        if k & (k - 1):
            positions.append(k)
        k += 1
    return positions


POSITIONS = _positions()
BIT_OF_POSITION = {k: i for i, k in enumerate(POSITIONS)}

# Masks of the data bits that feed each Hamming bit
_MASKS = [sum(1 << i for i, k in enumerate(POSITIONS) if k >> j & 1) for j in range(HAMMING_BITS)]
DATA_MASK = (1 << DATA_BITS) - 1

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def _parity(value: int) -> int:
    return bin(value).count("1") & 1


def hamming(data: int) -> int:
    return sum(_parity(data & mask) << j for j, mask in enumerate(_MASKS))


def encode(data: int) -> int:
    """Return the 360-bit entry for 350 data bits."""
    data &= DATA_MASK
    check = hamming(data)
    overall = _parity(data) ^ _parity(check)
    return data | (check << DATA_BITS) | (overall << (DATA_BITS + HAMMING_BITS))


def decode(word: int):
    """Return (status, data) for a stored 360-bit entry."""
    data = word & DATA_MASK
    stored = (word >> DATA_BITS) & ((1 << HAMMING_BITS) - 1)
    syndrome = stored ^ hamming(data)
    parity_bad = _parity(word & ((1 << ENTRY_BITS) - 1))
    if syndrome == 0 and not parity_bad:
        return CLEAN, data
    if syndrome == 0:
        return CORRECTED, data
    if not parity_bad:
        return UNCORRECTABLE, data
    if syndrome & (syndrome - 1) == 0:
        return CORRECTED, data
    if syndrome in BIT_OF_POSITION:
        return CORRECTED, data ^ (1 << BIT_OF_POSITION[syndrome])
    return UNCORRECTABLE, data

"""Entry, reference count, recency order and the 96-word bucket image."""

from . import secded

WAYS = 8
BUCKET_WORDS = 96
COUNT_LO = 2880
RECENCY_LO = 3024
COUNT_MAX = 0xFFFF
DEFAULT_ORDER = list(range(WAYS))


def entry_data(fingerprint: int, block: int, valid: bool = True, tenant: int = 0) -> int:
    return fingerprint | (block << 256) | (int(valid) << 304) | (tenant << 305)


def entry_fields(data: int):
    return {
        "fingerprint": data & ((1 << 256) - 1),
        "block": (data >> 256) & ((1 << 48) - 1),
        "valid": (data >> 304) & 1,
        "tenant": (data >> 305) & 0xFFF,
    }


def _parity8(value: int) -> int:
    return bin(value & 0xFF).count("1") & 1


def count_encode(count: int) -> int:
    return count | (_parity8(count) << 16) | (_parity8(count >> 8) << 17)


def count_decode(word: int):
    """Return (count, parity_good)."""
    count = word & 0xFFFF
    good = ((word >> 16) & 1) == _parity8(count) and ((word >> 17) & 1) == _parity8(count >> 8)
    return count, good


def order_decode(field: int):
    ways = [(field >> (3 * position)) & 7 for position in range(WAYS)]
    if sorted(ways) != DEFAULT_ORDER:
        return list(DEFAULT_ORDER)
    return ways


def order_encode(ways) -> int:
    return sum(way << (3 * position) for position, way in enumerate(ways))


def move_front(ways, way):
    return [way] + [other for other in ways if other != way]


def move_back(ways, way):
    return [other for other in ways if other != way] + [way]


class Bucket:
    """Raw stored form of one bucket: entries as 360-bit words, counts as 18-bit words."""

    def __init__(self):
        self.entries = [0] * WAYS
        self.counts = [0] * WAYS
        self.order = 0
        self.spare = 0

    def copy(self):
        other = Bucket()
        other.entries = list(self.entries)
        other.counts = list(self.counts)
        other.order = self.order
        other.spare = self.spare
        return other

    def to_bits(self) -> int:
        bits = 0
        for way in range(WAYS):
            bits |= self.entries[way] << (360 * way)
            bits |= self.counts[way] << (COUNT_LO + 18 * way)
        bits |= self.order << RECENCY_LO
        bits |= self.spare << 3048
        return bits

    @classmethod
    def from_bits(cls, bits: int):
        bucket = cls()
        for way in range(WAYS):
            bucket.entries[way] = (bits >> (360 * way)) & ((1 << 360) - 1)
            bucket.counts[way] = (bits >> (COUNT_LO + 18 * way)) & ((1 << 18) - 1)
        bucket.order = (bits >> RECENCY_LO) & ((1 << 24) - 1)
        bucket.spare = (bits >> 3048) & ((1 << 24) - 1)
        return bucket

    def to_words(self):
        bits = self.to_bits()
        return [(bits >> (32 * word)) & 0xFFFFFFFF for word in range(BUCKET_WORDS)]

    @classmethod
    def from_words(cls, words):
        return cls.from_bits(sum(word << (32 * index) for index, word in enumerate(words)))


def sdram_address(bucket_index: int, offset: int):
    """Bank, row and column of word offset of a bucket's slot."""
    column = ((bucket_index & 7) << 7) | offset
    bank = (bucket_index >> 3) & 3
    row = bucket_index >> 5
    return bank, row, column


def entry_bit_location(way: int, bit: int):
    """Word offset and bit within the word of bit `bit` of way `way`'s entry."""
    absolute = 360 * way + bit
    return absolute // 32, absolute % 32


def count_bit_location(way: int, bit: int):
    absolute = COUNT_LO + 18 * way + bit
    return absolute // 32, absolute % 32


def make_entry(fingerprint: int, block: int) -> int:
    return secded.encode(entry_data(fingerprint, block))

"""Sequential engine: sequence tracking and the lookup rules, one frame at a time."""

from dataclasses import dataclass, field

from . import bucket as bk
from . import secded
from .frames import (FLAG_COUNT_REPAIRED, FLAG_ECC_CORRECTED, FLAG_ECC_DROPPED, FLAG_FP_VALID,
                     FLAG_REPLACED, FLAG_RESYNC, FLAG_SATURATED, REASON_LOST, VERDICT_ABSENT,
                     VERDICT_DUPLICATE, VERDICT_NEW, VERDICT_RELEASED, VERDICT_UNRESOLVED,
                     bucket_of, result_bytes)

GAP_LIMIT = 1024
SEQ_MASK = 0xFFFFFFFF
ZERO_FP = bytes(32)


@dataclass
class Result:
    seq: int
    verdict: int
    reason: int = 0
    flags: int = 0
    tenant: int = 0
    fingerprint: bytes = ZERO_FP
    block: int = 0
    # flags whose value the specification leaves open in this context
    dont_care: int = 0
    note: str = ""
    extra: dict = field(default_factory=dict)

    def to_bytes(self) -> bytes:
        return result_bytes(self.seq, self.verdict, self.reason, self.flags, self.tenant,
                            self.fingerprint, self.block)


class Engine:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.buckets = {}
        self.expected = None
        # buckets with an injected ECC fault not yet seen by a lookup
        self.ecc_fresh = set()

    # Sequence numbers

    def sequence(self, seq: int, is_frame: bool):
        """Apply a frame header or idle word number. Returns (lost results, resync)."""
        seq &= SEQ_MASK
        lost, resync = [], False
        if self.expected is not None:
            ahead = (seq - self.expected) & SEQ_MASK
            if 1 <= ahead <= GAP_LIMIT:
                lost = [Result((self.expected + n) & SEQ_MASK, VERDICT_UNRESOLVED, REASON_LOST)
                        for n in range(ahead)]
            elif ahead != 0:
                # an idle word out of range is a link word error and moves nothing
                if not is_frame:
                    return [], False
                resync = True
        self.expected = (seq + 1) & SEQ_MASK if is_frame else seq
        return lost, resync

    # Index

    def bucket(self, index: int) -> bk.Bucket:
        return self.buckets.setdefault(index, bk.Bucket())

    def inject(self, index: int, word: int, mask: int):
        image = self.bucket(index).to_words()
        image[word] ^= mask
        self.buckets[index] = bk.Bucket.from_words(image)
        self.ecc_fresh.add(index)

    def store(self, index: int, words):
        self.buckets[index] = bk.Bucket.from_words(words)
        self.ecc_fresh.add(index)

    def _examine(self, index: int):
        stored = self.bucket(index)
        ways, flags = [], 0
        for raw in stored.entries:
            status, data = secded.decode(raw)
            if status == secded.CORRECTED:
                flags |= FLAG_ECC_CORRECTED
            if status == secded.UNCORRECTABLE:
                flags |= FLAG_ECC_DROPPED
            fields = bk.entry_fields(data)
            fields["usable"] = status != secded.UNCORRECTABLE and fields["valid"] == 1
            fields["status"] = status
            ways.append(fields)
        dont_care = 0
        if index in self.ecc_fresh:
            self.ecc_fresh.discard(index)
        else:
            # a corrected way may come back corrected or as it was read, but an uncorrectable
            # one is always cleared by the lookup that saw it
            dont_care = FLAG_ECC_CORRECTED
            flags &= ~dont_care
        return stored, ways, flags, dont_care

    @staticmethod
    def _clear_uncorrectable(stored, ways):
        for way, fields in enumerate(ways):
            if fields["status"] == secded.UNCORRECTABLE:
                stored.entries[way] = 0
                stored.counts[way] = 0

    def write(self, seq, fingerprint: bytes, block: int, tenant: int, resync=False) -> Result:
        fp = int.from_bytes(fingerprint, "big")
        index = bucket_of(fingerprint)
        stored, ways, flags, dont_care = self._examine(index)
        order = bk.order_decode(stored.order)
        flags |= FLAG_FP_VALID | (FLAG_RESYNC if resync else 0)
        match = next((w for w, way in enumerate(ways) if way["usable"] and way["fingerprint"] == fp),
                     None)
        if match is not None:
            count, good = bk.count_decode(stored.counts[match])
            if not good:
                count = bk.COUNT_MAX
                flags |= FLAG_COUNT_REPAIRED
            elif count < bk.COUNT_MAX:
                count += 1
            if count == bk.COUNT_MAX:
                flags |= FLAG_SATURATED
            stored.counts[match] = bk.count_encode(count)
            stored.order = bk.order_encode(bk.move_front(order, match))
            self._clear_uncorrectable(stored, ways)
            return Result(seq, VERDICT_DUPLICATE, 0, flags, tenant, fingerprint,
                          ways[match]["block"], dont_care, extra={"way": match, "count": count})
        free = [w for w, way in enumerate(ways) if not way["usable"]]
        if free:
            target = free[0]
        else:
            target = order[-1]
            flags |= FLAG_REPLACED
        self._clear_uncorrectable(stored, ways)
        stored.entries[target] = bk.make_entry(fp, block)
        stored.counts[target] = bk.count_encode(1)
        stored.order = bk.order_encode(bk.move_front(order, target))
        return Result(seq, VERDICT_NEW, 0, flags, tenant, fingerprint, block, dont_care,
                      extra={"way": target})

    def release(self, seq, fingerprint: bytes, block: int, tenant: int, resync=False) -> Result:
        fp = int.from_bytes(fingerprint, "big")
        index = bucket_of(fingerprint)
        stored, ways, flags, dont_care = self._examine(index)
        order = bk.order_decode(stored.order)
        flags |= FLAG_FP_VALID | (FLAG_RESYNC if resync else 0)
        match = next((w for w, way in enumerate(ways)
                      if way["usable"] and way["fingerprint"] == fp and way["block"] == block), None)
        self._clear_uncorrectable(stored, ways)
        if match is None:
            return Result(seq, VERDICT_ABSENT, 0, flags, tenant, fingerprint, 0, dont_care)
        stored.entries[match] = 0
        stored.counts[match] = 0
        stored.order = bk.order_encode(bk.move_back(order, match))
        return Result(seq, VERDICT_RELEASED, 0, flags, tenant, fingerprint, 0, dont_care,
                      extra={"way": match})

    def peek(self, fingerprint: bytes):
        """Ways of the fingerprint's bucket after decoding, for scenario building."""
        return self._examine_quiet(bucket_of(fingerprint))

    def _examine_quiet(self, index):
        fresh = index in self.ecc_fresh
        result = self._examine(index)
        if fresh:
            self.ecc_fresh.add(index)
        return result


def unresolved(seq, reason, tenant=0, fingerprint: bytes = None, resync=False) -> Result:
    flags = FLAG_RESYNC if resync else 0
    if fingerprint is not None:
        flags |= FLAG_FP_VALID
    return Result(seq & SEQ_MASK, VERDICT_UNRESOLVED, reason, flags, tenant,
                  fingerprint if fingerprint is not None else ZERO_FP, 0)

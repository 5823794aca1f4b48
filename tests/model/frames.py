"""Link words of the receive link and frames of the return link."""

import hashlib

from .crc import crc16, crc32c, idle_check

START_WORD = 0x1ACFFC1D2B5E
TRAIN_MARKER = 0xCCCCCCCCCCCC
TRAIN_FILL = 0xAAAAAAAAAAAA
TYPE_WRITE = 0
TYPE_RELEASE = 1
RELEASE_BODY_WORDS = 6
WORD_BYTES = 6

SYNC_BYTE = 0xB5
FRAME_STATUS = 0x3C
FRAME_RESULT = 0x4A

VERDICT_NEW = 0
VERDICT_DUPLICATE = 1
VERDICT_UNRESOLVED = 2
VERDICT_RELEASED = 3
VERDICT_ABSENT = 4
VERDICT_NAMES = {0: "new", 1: "duplicate", 2: "unresolved", 3: "released", 4: "absent"}

REASON_NONE = 0
REASON_CRC = 1
REASON_OVERRUN = 2
REASON_LOST = 3
REASON_LINK = 4
REASON_SDRAM = 5
REASON_NAMES = {0: "", 1: "crc", 2: "overrun", 3: "lost", 4: "link", 5: "sdram", 6: "full"}

FLAG_FP_VALID = 1 << 0
FLAG_REPLACED = 1 << 1
FLAG_SATURATED = 1 << 2
FLAG_COUNT_REPAIRED = 1 << 3
FLAG_ECC_CORRECTED = 1 << 4
FLAG_ECC_DROPPED = 1 << 5
FLAG_RESYNC = 1 << 6
FLAG_NAMES = ["fp_valid", "replaced", "saturated", "count_repaired", "ecc_corrected",
              "ecc_dropped", "resync", "bit7"]


def digest(payload: bytes, variant: str) -> bytes:
    if variant == "B":
        return hashlib.blake2s(payload, digest_size=32).digest()
    return hashlib.sha256(payload).digest()


def bucket_of(fingerprint: bytes) -> int:
    return int.from_bytes(fingerprint, "big") & 0x3FFFF


def body_words(payload_bytes: int) -> int:
    return -(-payload_bytes // WORD_BYTES)


def words_of(data: bytes):
    assert len(data) % WORD_BYTES == 0
    return [int.from_bytes(data[i:i + WORD_BYTES], "big") for i in range(0, len(data), WORD_BYTES)]


def idle_word(next_seq: int) -> int:
    return ((next_seq & 0xFFFFFFFF) << 16) | idle_check(next_seq & 0xFFFFFFFF)


def training_block():
    return [TRAIN_MARKER] + [TRAIN_FILL] * 15


def header(seq: int, block: int, tenant: int, frame_type: int, body_crc: int,
           flags_extra: int = 0, corrupt_crc: bool = False) -> bytes:
    flags = (frame_type & 3) | flags_extra
    head = (seq.to_bytes(4, "big") + block.to_bytes(6, "big") + tenant.to_bytes(2, "big")
            + flags.to_bytes(2, "big") + bytes(2) + body_crc.to_bytes(4, "big"))
    check = crc32c(head)
    if corrupt_crc:
        check ^= 0x00010000
    return head + check.to_bytes(4, "big")


def write_frame(seq: int, block: int, tenant: int, payload: bytes, error: str = ""):
    """Words of a write frame, start word first. error: '', header_crc, body_crc or reserved_type."""
    body_crc = crc32c(payload)
    if error == "body_crc":
        body_crc ^= 0x80000000
    frame_type = 2 if error == "reserved_type" else TYPE_WRITE
    head = header(seq, block, tenant, frame_type, body_crc, corrupt_crc=(error == "header_crc"))
    padding = body_words(len(payload)) * WORD_BYTES - len(payload)
    return [START_WORD] + words_of(head + payload + bytes(padding))


def release_frame(seq: int, block: int, tenant: int, fingerprint: bytes, error: str = ""):
    body_crc = crc32c(fingerprint)
    if error == "body_crc":
        body_crc ^= 0x80000000
    frame_type = 3 if error == "reserved_type" else TYPE_RELEASE
    head = header(seq, block, tenant, frame_type, body_crc, corrupt_crc=(error == "header_crc"))
    return [START_WORD] + words_of(head + fingerprint + bytes(4))


# Return link

def result_bytes(seq, verdict, reason, flags, tenant, fingerprint: bytes, block) -> bytes:
    body = (seq.to_bytes(4, "big") + bytes([verdict | (reason << 4), flags])
            + tenant.to_bytes(2, "big") + fingerprint + block.to_bytes(6, "big"))
    assert len(body) == 46
    return body + crc16(body).to_bytes(2, "big")


def status_frame(status: int) -> bytes:
    body = bytes([status, 0])
    return bytes([SYNC_BYTE, FRAME_STATUS]) + body + crc16(body).to_bytes(2, "big")


def result_frame(result: bytes) -> bytes:
    return bytes([SYNC_BYTE, FRAME_RESULT]) + result


def parse_result(data: bytes):
    """Fields of a 48-byte result, with crc_good."""
    return {
        "seq": int.from_bytes(data[0:4], "big"),
        "verdict": data[4] & 0xF,
        "reason": data[4] >> 4,
        "flags": data[5],
        "tenant": int.from_bytes(data[6:8], "big"),
        "fingerprint": data[8:40],
        "block": int.from_bytes(data[40:46], "big"),
        "crc_good": crc16(data[:46]) == int.from_bytes(data[46:48], "big"),
    }


def decode_return_stream(stream: bytes):
    """Split a byte-aligned return-link stream into frames. Returns (frames, errors)."""
    frames, errors = [], []
    position = 0
    while position + 2 <= len(stream):
        if stream[position] != SYNC_BYTE:
            errors.append(f"byte {position}: expected sync, got {stream[position]:02x}")
            position += 1
            continue
        kind = stream[position + 1]
        if kind == FRAME_STATUS:
            frame = stream[position:position + 6]
            if len(frame) < 6:
                break
            if crc16(frame[2:4]) != int.from_bytes(frame[4:6], "big"):
                errors.append(f"byte {position}: status CRC")
            frames.append(("status", frame[2]))
            position += 6
        elif kind == FRAME_RESULT:
            frame = stream[position + 2:position + 50]
            if len(frame) < 48:
                break
            frames.append(("result", frame))
            position += 50
        else:
            errors.append(f"byte {position}: unknown frame type {kind:02x}")
            position += 1
    return frames, errors

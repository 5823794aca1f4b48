"""Vector files for the unit testbenches, read there with $fscanf."""

import random
from pathlib import Path

from . import bucket as bk
from . import secded
from .crc import crc16, crc32c, idle_check
from .frames import digest, result_bytes, status_frame, result_frame


def crc_vectors(out, variant, payload_bytes):
    rng = random.Random(3)
    messages = [b"123456789", b"", bytes(8), b"\xff" * 8]
    messages += [rng.randbytes(rng.randrange(1, 65)) for _ in range(200)]
    lines = []
    for message in messages:
        padded = message + bytes(64 - len(message))
        lines.append(f"{len(message)} {padded.hex()} {crc32c(message):08x} {crc16(message):04x}")
    Path(out).write_text("\n".join(lines) + "\n")
    seqs = [0, 1, 1000, 0xFFFFFFFF, 0x12345678] + [rng.getrandbits(32) for _ in range(20)]
    Path(out).with_name("idle.txt").write_text("".join(f"{seq:08x} {idle_check(seq):04x}\n" for seq in seqs))


def secded_vectors(out, variant, payload_bytes):
    """data, stored word, status (0 clean, 1 corrected, 2 uncorrectable), data after decoding."""
    rng = random.Random(5)
    lines = []

    def add(data, word):
        status, decoded = secded.decode(word)
        code = {secded.CLEAN: 0, secded.CORRECTED: 1, secded.UNCORRECTABLE: 2}[status]
        lines.append(f"{data:088x} {word:090x} {code} {decoded:088x}")

    datas = [0, secded.DATA_MASK] + [rng.getrandbits(350) for _ in range(40)]
    for data in datas:
        word = secded.encode(data)
        add(data, word)
        for bit in rng.sample(range(360), 6):
            add(data, word ^ (1 << bit))
        for _ in range(4):
            first, second = rng.sample(range(360), 2)
            add(data, word ^ (1 << first) ^ (1 << second))
    data = rng.getrandbits(350)
    word = secded.encode(data)
    for bit in range(360):
        add(data, word ^ (1 << bit))
    Path(out).write_text("\n".join(lines) + "\n")


def lane_vectors(out, variant, payload_bytes):
    """Per chunk: 'chunk <pass> <digest>' then the staging words of the chunk."""
    rng = random.Random(7)
    payloads = [bytes(payload_bytes), b"\xff" * payload_bytes]
    payloads += [rng.randbytes(payload_bytes) for _ in range(6)]
    lines = []
    for payload in payloads:
        lines.append(f"chunk 0 {digest(payload, variant).hex()} {payload_bytes // 8}")
        lines.extend(payload[i:i + 8].hex() for i in range(0, payload_bytes, 8))
    for _ in range(2):
        fingerprint = rng.randbytes(32)
        lines.append(f"chunk 1 {fingerprint.hex()} 4")
        lines.extend(fingerprint[i:i + 8].hex() for i in range(0, 32, 8))
    lines.append("end 0 0 0")
    Path(out).write_text("\n".join(lines) + "\n")


def result_vectors(out, variant, payload_bytes):
    """46 result bytes in, the 50-byte result frame out; then status bytes and their frames."""
    rng = random.Random(9)
    lines = []
    for _ in range(30):
        data = result_bytes(rng.getrandbits(32), rng.randrange(5), rng.randrange(6),
                            rng.getrandbits(7), rng.getrandbits(16), rng.randbytes(32),
                            rng.getrandbits(48))
        lines.append(f"result {data[:46].hex()} {result_frame(data).hex()}")
    for status in (0x00, 0x01, 0x05, 0x0D, 0x0F, 0x0B):
        lines.append(f"status {status:02x} {status_frame(status).hex()}")
    Path(out).write_text("\n".join(lines) + "\n")


def entry_vectors(out, variant, payload_bytes):
    """Reference counts and recency orders: 'count <18 bits> <good>' and
    'order <field> <decoded> <way> <front> <back>', all in hex."""
    rng = random.Random(11)
    lines = []
    counts = [0, 1, 0xFFFF, 0x0100, 0x00FF] + [rng.getrandbits(16) for _ in range(40)]
    for count in counts:
        word = bk.count_encode(count)
        lines.append(f"count {word:05x} 1")
        for bit in rng.sample(range(18), 3):
            lines.append(f"count {word ^ (1 << bit):05x} 0")
    fields = [0, bk.order_encode(range(8)), bk.order_encode([7, 6, 5, 4, 3, 2, 1, 0])]
    fields += [rng.getrandbits(24) for _ in range(20)]
    for _ in range(40):
        ways = list(range(8))
        rng.shuffle(ways)
        fields.append(bk.order_encode(ways))
    for field in fields:
        decoded = bk.order_decode(field)
        for way in rng.sample(range(8), 3):
            lines.append(f"order {field:06x} {bk.order_encode(decoded):06x} {way:x} "
                         f"{bk.order_encode(bk.move_front(decoded, way)):06x} "
                         f"{bk.order_encode(bk.move_back(decoded, way)):06x}")
    Path(out).write_text("\n".join(lines) + "\n")


WRITERS = {
    "entry": entry_vectors,
    "crc": crc_vectors,
    "secded": secded_vectors,
    "lane": lane_vectors,
    "result": result_vectors,
}

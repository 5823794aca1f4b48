"""An ideal engine at the pins, without timing, to exercise the checker."""

import json
from pathlib import Path

from .engine import Engine, unresolved
from .frames import (FLAG_COUNT_REPAIRED, FLAG_ECC_CORRECTED, FLAG_ECC_DROPPED, FLAG_REPLACED,
                     FLAG_RESYNC, REASON_CRC, REASON_SDRAM)

STEP_PS = 1_000_000


def emulate(out_dir, corrupt=None):
    """Write tb.log as a correct engine would answer the scenario.

    corrupt names one fault to plant: 'verdict', 'order', 'missing', 'crc',
    'repeat', 'flag', 'counter', 'fill_failed' (a fill failure counted with no
    result unresolved for the SDRAM), 'resync' (the flag left off, as an engine that
    resyncs on idle words gives it), 'no_scrub' (uncorrectable ways kept),
    'hold_off' (ready clear without hold_off), 'no_loss' (four CRC failures in
    a row and the link stays up), 'extra_loss' (a loss after a good frame) or
    'release_lookup' (release frames decided while lookup_enable is clear),
    'stale_bucket' (a checked bucket image holds its first entry still) or
    'no_bucket' (no image logged for a checked bucket).
    """
    out = Path(out_dir)
    meta = json.loads((out / "frames.json").read_text())
    engine = UnscrubbedEngine() if corrupt == "no_scrub" else Engine()
    time = STEP_PS
    lines = [f"status 0 {'01' if corrupt == 'hold_off' else '03'}", f"status {time} 0f"]
    crc_run = 0
    extra_done = False
    lookup = True
    # each result leaves half a step after its frame
    ready_at = []
    results = []
    done_events = set()
    for frame in meta["frames"] + [None]:
        for position, event in enumerate(meta["events"]):
            if position in done_events or (frame is not None and event["before_frame"] > frame["index"]):
                continue
            done_events.add(position)
            if event["op"] == "check_bucket":
                words = engine.bucket(event["bucket"]).to_words()
                if corrupt == "stale_bucket":
                    words[0] ^= 1
                if corrupt != "no_bucket":
                    lines.append(f"bucket {time} {event['bucket']} " + " ".join(f"{w:08x}" for w in words))
            elif event["op"] == "store":
                engine.store(event["bucket"], event["words"])
            elif event["op"] == "xor":
                engine.inject(event["bucket"], event["word"], event["mask"])
            elif event["op"] == "idle":
                results.extend(engine.sequence(event["seq"], False)[0])
            elif event["op"] == "reset":
                raise ValueError("the emulator does not model resets")
            elif event["op"] == "spi_write" and event["addr"] == 1:
                # well clear of the window in which either outcome is allowed
                time += 200 * STEP_PS
                lines.append(f"event {time} spi_write 1 {event['data']:08x}")
                time += 10 * STEP_PS
                lookup = bool(event["data"] >> 1 & 1)
        if frame is None:
            break
        start, time = time, time + STEP_PS
        lines.append(f"sent {time} {frame['index']} {frame['seq']} end {start}")

        # four frames in a row failing a CRC take the link down, which comes back 5 us later
        if frame["error"] in ("header_crc", "body_crc"):
            crc_run += 1
        elif frame["error"] == "":
            crc_run = 0
        loss = crc_run == 4 if corrupt != "no_loss" else False
        if corrupt == "extra_loss" and frame["error"] == "" and not extra_done:
            loss = extra_done = True
        if loss:
            crc_run = 0
            lines.append(f"status {time + STEP_PS // 2} 0e")
            lines.append(f"status {time + 5 * STEP_PS} 0f")
        if frame["error"] in ("header_crc", "reserved_type"):
            continue
        lost, resync = engine.sequence(frame["seq"], True)
        results.extend(lost)
        fingerprint = bytes.fromhex(frame["fingerprint"])
        if frame["error"] == "body_crc":
            results.append(unresolved(frame["seq"], REASON_CRC, frame["tenant"], resync=resync))
        elif not lookup and (frame["kind"] == "write" or corrupt != "release_lookup"):
            results.append(unresolved(frame["seq"], REASON_SDRAM, frame["tenant"], fingerprint, resync=resync))
        elif frame["kind"] == "write":
            results.append(engine.write(frame["seq"], fingerprint, frame["block"], frame["tenant"], resync))
        else:
            results.append(engine.release(frame["seq"], fingerprint, frame["block"], frame["tenant"], resync))
        ready_at.extend([time + STEP_PS // 2] * (len(results) - len(ready_at)))
    if meta["frames"]:
        lost, _ = engine.sequence((meta["frames"][-1]["seq"] + 1) & 0xFFFFFFFF, False)
        results.extend(lost)
    raw = [r.to_bytes() for r in results]
    if corrupt == "verdict" and raw:
        raw[0] = raw[0][:4] + bytes([raw[0][4] ^ 1]) + raw[0][5:]
        raw[0] = _fix_crc(raw[0])
    elif corrupt == "flag" and raw:
        raw[-1] = _fix_crc(raw[-1][:5] + bytes([raw[-1][5] ^ 0x02]) + raw[-1][6:])
    elif corrupt == "order" and len(raw) > 1:
        raw[0], raw[1] = raw[1], raw[0]
    elif corrupt == "missing" and raw:
        raw.pop()
    elif corrupt == "crc" and raw:
        raw[0] = raw[0][:47] + bytes([raw[0][47] ^ 1])
    elif corrupt == "repeat" and raw:
        raw.insert(1, raw[0])
    elif corrupt == "resync":
        raw = [_fix_crc(r[:5] + bytes([r[5] & ~FLAG_RESYNC]) + r[6:]) for r in raw]
    ready_at.extend([time + STEP_PS] * (len(raw) + 1 - len(ready_at)))
    last = 0
    for position, data in enumerate(raw):
        last = max(last + 1, ready_at[position])
        lines.append(f"result {last} {data.hex()}")
    time = max(time, last) + STEP_PS
    counts = {address: 0 for address in (0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18, 0x19)}
    for result in results:
        verdict = result.verdict
        counts[{0: 0x12, 1: 0x13, 2: 0x14, 3: 0x15, 4: 0x15}[verdict]] += 1
        if verdict == 2:
            counts[{1: 0x17, 2: 0x18, 3: 0x19}.get(result.reason, 0x14)] += result.reason in (1, 2, 3)
    counts[0x16] = sum(1 for f in meta["frames"] if f["error"] in ("header_crc", "reserved_type"))
    for address, flag in ((0x1A, FLAG_ECC_CORRECTED), (0x1B, FLAG_ECC_DROPPED), (0x1C, FLAG_COUNT_REPAIRED),
                          (0x20, FLAG_REPLACED), (0x23, FLAG_RESYNC)):
        counts[address] = sum(1 for result in results if result.flags & flag)
    # the ideal engine fails no fill
    counts[0x22] = 0
    if corrupt == "counter":
        counts[0x12] += 1
    elif corrupt == "fill_failed":
        counts[0x22] += 1
    lines.append(f"event {time} counters " + " ".join(f"{a:x}={v:x}" for a, v in counts.items()))
    lines.append(f"done {time + STEP_PS}")
    (out / "tb.log").write_text("\n".join(lines) + "\n")


class UnscrubbedEngine(Engine):
    """The engine before uncorrectable ways were cleared by every lookup."""

    @staticmethod
    def _clear_uncorrectable(stored, ways):
        pass


def _fix_crc(data: bytes) -> bytes:
    from .crc import crc16
    return data[:46] + crc16(data[:46]).to_bytes(2, "big")


def emulate_requests(out_dir, corrupt=None):
    """Write tb.log as a correct receive path would answer the scenario.

    corrupt names one fault to plant: 'digest', 'extra_gap', 'missing' or 'order'.
    """
    out = Path(out_dir)
    meta = json.loads((out / "frames.json").read_text())
    engine = Engine()
    time = STEP_PS
    lines, requests = [], []
    last = None
    for frame in meta["frames"]:
        start, time = time, time + STEP_PS
        lines.append(f"sent {time} {frame['index']} {frame['seq']} end {start}")
        last = frame
        if frame["error"] in ("header_crc", "reserved_type"):
            continue
        lost, resync = engine.sequence(frame["seq"], True)
        if lost:
            requests.append((3, 0, lost[0].seq, len(lost), 0, 0, "0" * 64, 0, 0))
        if frame["error"] == "body_crc":
            requests.append((2, REASON_CRC, frame["seq"], 0, frame["block"], frame["tenant"], "0" * 64, 0, 0))
        else:
            kind = 0 if frame["kind"] == "write" else 1
            requests.append((kind, 0, frame["seq"], 0, frame["block"], frame["tenant"], frame["fingerprint"], 1,
                             int(resync)))
    if last is not None:
        lost, _ = engine.sequence((last["seq"] + 1) & 0xFFFFFFFF, False)
        if lost:
            requests.append((3, 0, lost[0].seq, len(lost), 0, 0, "0" * 64, 0, 0))
    if corrupt == "digest":
        kind, reason, seq, count, block, tenant, fp, valid, resync = requests[0]
        requests[0] = (kind, reason, seq, count, block, tenant, "f" + fp[1:], valid, resync)
    elif corrupt == "extra_gap":
        requests.insert(1, (3, 0, requests[0][2], 1, 0, 0, "0" * 64, 0, 0))
    elif corrupt == "missing":
        requests.pop()
    elif corrupt == "order":
        requests[0], requests[1] = requests[1], requests[0]
    for kind, reason, seq, count, block, tenant, fp, valid, resync in requests:
        time += STEP_PS
        lines.append(f"request {time} {kind} {reason} {seq} {count} {block:012x} {tenant:04x} 0 {fp} {valid} {resync}")
    lines.append(f"done {time + STEP_PS}")
    (out / "tb.log").write_text("\n".join(lines) + "\n")

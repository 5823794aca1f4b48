"""Engine requests for a scenario, for the lookup engine's own testbench.

The top-level stimulus is translated step by step. The collector's part (gaps
from headers and idle words, payload CRC drops) is played here by the
sequential model, so the engine sees the request stream the specification
gives for the frames. Link events become epoch changes, a tx reset or stall
holds res_ready low, and an sdram reset drops sdram_ready in the SDRAM model.
A read of the fill failure counter (0x22) becomes a read of the harness's own
count of the engine's fill failure events; other register reads are left out.
"""

import json
from pathlib import Path

from .crc import idle_check
from .engine import Engine
from .frames import REASON_CRC

KIND_WRITE, KIND_RELEASE, KIND_IMMEDIATE, KIND_GAP = 0, 1, 2, 3
ZERO_FP = "0" * 64


def _request(index, kind, reason, seq, count, block, tenant, fp, fp_valid, resync):
    return f"req {index} {kind} {reason} {seq} {count} {block:012x} {tenant:04x} {fp} {fp_valid} {resync}"


def _gaps(lost):
    """Gap requests for a run of lost numbers, at most 1,024 each."""
    lines = []
    for start in range(0, len(lost), 1024):
        run = lost[start:start + 1024]
        lines.append(_request(-1, KIND_GAP, 0, run[0].seq, len(run), 0, 0, ZERO_FP, 0, 0))
    return lines


def translate(out_dir):
    out = Path(out_dir)
    meta = json.loads((out / "frames.json").read_text())
    frames = {frame["index"]: frame for frame in meta["frames"]}
    collector = Engine()
    lines = []
    source = (out / "stimulus.txt").read_text().splitlines()
    position = 0
    resync_pending = False
    while position < len(source):
        words = source[position].split()
        position += 1
        if not words:
            continue
        command = words[0]
        if command in ("pace", "skew", "drift"):
            continue
        if command == "spi_read":
            # the harness counts the engine's fill failures as register 0x22 does; the other
            # registers are not the engine's
            if int(words[1]) == 0x22:
                lines.append(f"count {words[1]} {words[2]}")
            continue
        if command == "next":
            lost, resync = collector.sequence(int(words[1]), False)
            resync_pending = resync_pending or resync
            lines.extend(_gaps(lost))
        elif command == "frame":
            index, seq, count, flags, cut, loss_ns = (int(word) for word in words[1:7])
            position += count
            frame = frames[index]
            if cut and not frame.get("truncated"):
                lines.append("epoch")
                lines.append(f"wait {loss_ns}")
                continue
            if frame.get("truncated"):
                # the rest of the body is made of the words that follow, so the payload CRC fails
                frame = dict(frame, error="body_crc")
            if frame["error"] in ("header_crc", "reserved_type"):
                continue
            lost, resync = collector.sequence(seq, True)
            resync = resync or resync_pending
            resync_pending = False
            lines.extend(_gaps(lost))
            if frame["error"] == "body_crc":
                lines.append(_request(index, KIND_IMMEDIATE, REASON_CRC, seq, 0, frame["block"],
                                      frame["tenant"], ZERO_FP, 0, int(resync)))
            else:
                kind = KIND_WRITE if frame["kind"] == "write" else KIND_RELEASE
                lines.append(_request(index, kind, 0, seq, 0, frame["block"], frame["tenant"],
                                      frame["fingerprint"], 1, int(resync)))
        elif command == "raw":
            count, loss = int(words[1]), int(words[2])
            for text in source[position:position + count]:
                word = int(text, 16)
                if word & 0xFFFF == idle_check(word >> 16):
                    lost, _ = collector.sequence(word >> 16, False)
                    lines.extend(_gaps(lost))
            position += count
            if loss:
                lines.append("epoch")
        elif command in ("noise", "await"):
            pass
        elif command == "idle":
            lines.append(f"wait {words[1]}")
        elif command == "drain":
            lines.append(f"drain {words[1]}")
        elif command == "stall":
            lines.append(f"stall_{words[1]} {words[2]}")
        elif command == "link_loss":
            lines.append("epoch")
            lines.append(f"wait {words[1]}")
        elif command in ("reset", "reset_bits"):
            if command == "reset":
                domains = [words[1]]
            else:
                domains = [name for bit, name in enumerate(("rx", "tx", "sdram", "core")) if int(words[1]) >> bit & 1]
            for domain in domains:
                if domain == "rx":
                    lines.append("epoch")
                elif domain == "tx":
                    lines.append("tx_reset")
                elif domain == "sdram":
                    lines.append("sdram_reset")
                else:
                    lines.append("core_reset")
                    collector.core_reset()
        elif command in ("sdram_write", "sdram_xor", "sdram_dump"):
            lines.append(" ".join(words))
        elif command == "spi_write":
            if int(words[1]) == 1:
                lines.append(f"lookup {(int(words[2], 16) >> 1) & 1}")
        elif command == "end":
            lines.append("end")
        else:
            raise ValueError(f"cannot translate stimulus line: {source[position - 1]}")
    (out / "engine_stimulus.txt").write_text("\n".join(lines) + "\n")

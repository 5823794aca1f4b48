"""Check the engine requests logged by the receive-path testbench against the frames sent.

The receive path ends at the engine request port, so its answer to a scenario
is the request stream: one request per sequence number in order, with a gap
request standing for several lost numbers. Gap requests are expanded to one
entry per number before the comparison, because an idle word and the next
header may report the same gap in different pieces.
"""

import json
from pathlib import Path

from .checker import Log
from .engine import Engine
from .frames import REASON_CRC, REASON_OVERRUN

KIND_WRITE, KIND_RELEASE, KIND_IMMEDIATE, KIND_GAP = 0, 1, 2, 3
KIND_NAMES = {0: "write", 1: "release", 2: "immediate", 3: "gap"}


def read_requests(path):
    requests = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "request":
            continue
        requests.append({
            "time": int(words[1]), "kind": int(words[2]), "reason": int(words[3]),
            "seq": int(words[4]), "count": int(words[5]), "block": int(words[6], 16),
            "tenant": int(words[7], 16), "epoch": int(words[8]), "fp": words[9].lower(),
            "fp_valid": int(words[10]), "resync": int(words[11]),
        })
    return requests


def flatten(requests):
    items = []
    for request in requests:
        if request["kind"] == KIND_GAP:
            for n in range(request["count"]):
                items.append({"kind": "lost", "seq": (request["seq"] + n) & 0xFFFFFFFF})
        else:
            items.append(dict(request, kind=KIND_NAMES[request["kind"]]))
    return items


def describe(item):
    if item["kind"] == "lost":
        return f"lost {item['seq']}"
    text = f"{item['kind']} seq {item['seq']}"
    if item["kind"] == "immediate":
        text += f" reason {item['reason']}"
    text += f" block {item['block']:#x} tenant {item['tenant']:#x} fp_valid {item['fp_valid']}"
    if item["fp_valid"]:
        text += f" fp {item['fp'][:12]}.."
    return text


def check(out_dir):
    out = Path(out_dir)
    meta = json.loads((out / "frames.json").read_text())
    log = Log(out / "tb.log")
    passed, failures = 0, []

    def verify(condition, text):
        nonlocal passed
        if condition:
            passed += 1
        else:
            failures.append(text)
        return condition

    verify(not log.unparsed, f"unparsed log lines: {log.unparsed[:3]}")
    verify(log.done is not None, "testbench did not reach the end of the scenario")
    for time, message in log.errors:
        verify(False, f"testbench at {time / 1e6:.3f} us: {message}")
    observed = flatten(read_requests(out / "tb.log"))

    # the expected stream, one item per sequence number
    engine = Engine()
    expected = []
    last = None
    for frame in meta["frames"]:
        sent = log.sent.get(frame["index"])
        if not verify(sent is not None and sent["state"] == "end", f"frame {frame['label']} was not sent whole"):
            continue
        last = frame
        if frame["error"] in ("header_crc", "reserved_type"):
            continue
        lost, resync = engine.sequence(frame["seq"], True)
        expected.extend({"kind": "lost", "seq": item.seq} for item in lost)
        expected.append({"kind": "frame", "seq": frame["seq"], "frame": frame, "resync": resync})
    if last is not None:
        lost, _ = engine.sequence((last["seq"] + 1) & 0xFFFFFFFF, False)
        expected.extend({"kind": "lost", "seq": item.seq} for item in lost)

    # content of each frame's request, found by its number
    by_seq = {}
    for item in observed:
        if item["kind"] != "lost":
            by_seq.setdefault(item["seq"], item)
    for want in expected:
        if want["kind"] != "frame":
            continue
        frame = want["frame"]
        got = by_seq.get(frame["seq"])
        label = f"frame {frame['label']} (seq {frame['seq']})"
        if not verify(got is not None, f"{label}: no request"):
            continue
        common = got["tenant"] == frame["tenant"]
        if frame.get("ignore_hold_off") and got["kind"] == "immediate" and got["reason"] == REASON_OVERRUN:
            verify(common and not got["fp_valid"], f"{label}: {describe(got)}")
        elif frame["error"] == "body_crc":
            verify(common and got["kind"] == "immediate" and got["reason"] == REASON_CRC and not got["fp_valid"],
                   f"{label}: want immediate crc, got {describe(got)}")
        else:
            kind = "write" if frame["kind"] == "write" else "release"
            good = (common and got["kind"] == kind and got["fp_valid"] == 1 and got["fp"] == frame["fingerprint"]
                    and got["block"] == frame["block"] and got["resync"] == int(want["resync"]))
            verify(good, f"{label}: want {kind} block {frame['block']:#x} tenant {frame['tenant']:#x} "
                         f"fp {frame['fingerprint'][:12]}.., got {describe(got)}")

    # lost numbers, and the order of the whole stream
    want_lost = [item["seq"] for item in expected if item["kind"] == "lost"]
    got_lost = [item["seq"] for item in observed if item["kind"] == "lost"]
    for seq in want_lost:
        verify(seq in got_lost, f"no lost request for {seq}")
    for seq in got_lost:
        verify(seq in want_lost, f"unexpected lost request for {seq}")
    want_order = [(item["kind"] == "lost", item["seq"]) for item in expected]
    got_order = [(item["kind"] == "lost", item["seq"]) for item in observed]
    verify(want_order == got_order, "requests out of order or missing: first difference at item "
           f"{next((n for n, pair in enumerate(zip(want_order, got_order)) if pair[0] != pair[1]), min(len(want_order), len(got_order)))}")

    for text in failures:
        print(f"FAIL {text}")
    print(f"{passed} passed, {len(failures)} failed")
    return not failures
